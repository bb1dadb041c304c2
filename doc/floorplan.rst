=====================================
Rowan-DM floorplan, clocks and power
=====================================

Rowan-DM is laid out in three levels. dm_cluster and dm_hub are hardened as
partitions, and the top, rowan_dm, places the four clusters and the hub as hard
blocks in one row along its north edge, with its own logic in a strip along the
south edge. Every size below was derived in the floorplan scripts of the flow
(flow/LEVEL/floorplan.tcl) from the netlist of the RTL frozen at commit
4d5b124, and the sign-off limits hold each level's die area as a goal. The
outlines stay as derived. The cluster's core is given in its setup at that
size, since the repair of its payload buffer in release 1.2 added cells, and
the hub's netlist is unchanged. The derivation's figures come from runs R24 to
R26, the routed figures from the layouts of release 1.2 (runs R106 to R121),
and the other layout figures from the spare base at 900 MHz (runs R62 to R83,
own checks C12), unless a section names another run or grade.

1 Partition outlines
====================

A partition's core is sized so that standard cells, taps and macros fill the
starting utilization of the specification. Every flop is counted at the size of
its scan flop, because the scan flops replace the plain ones right after the
floorplan. The core is near square, and a margin of 1.08 um (four rows) lies
between core and die on every side.

The cluster's die width plus an 11 um channel is held to a whole number of
10.8 um steps, two pitches of the top's M7 straps (section 7). Its height takes up
the difference, which keeps the utilization and leaves the aspect at 1.11.

The following table gives the derivation of the frozen outlines, from the
floorplan stage of runs R24 and R25, which the spare base repeats unchanged
(2_floorplan.area.rpt).

==================================  ==================  ==================
Quantity                            dm_cluster          dm_hub
==================================  ==================  ==================
Cells of the synthesis              29,978              16,389
Flops swapped to scan flops         2,107               4,878
Cell area after the swap (um2)      3,861.1             2,942.3
Taps and end caps (um2)             34.8                44.8
Macros (um2)                        334.6               1,123.6
Starting utilization                54%                 52%
Core (um)                           84.024 x 93.150     88.722 x 88.830
Core area (um2)                     7,826.8             7,881.2
Utilization reached                 54.05%              52.16%
Die (um)                            86.184 x 95.310     90.882 x 90.990
Die area (um2)                      8,214.2             8,269.4
==================================  ==================  ==================

On the frozen core, the cluster netlist of release 1.2 (commit 64adfa2) has
30,127 cells, 2,111 of them flops, and 3,869.4 um2 of cells after the swap,
which start at 54.16% (R106). The hub's figures are unchanged.

Taps stand every 50 um along a row, shifted by 25 um from one row to the next,
with an end cap at both ends of every row, which keeps every cell within the
kit's 30 um of a tap. Macros keep a
halo of 1.0 um in which no cell is placed.

2 Cluster floorplan
===================

Each engine is placed in its own quadrant, beside its payload buffer, and the
composition table is placed by the link and cfg registers in the middle of the
south edge. The payload buffers are flush with the west or east core edge, at
mid-height of their quadrant, with their pin edge facing into the quadrant. The
composition table is flush with the south core edge, 2 um west of the clock pin,
with its pins facing east. No macro leaves a row segment narrower than 14 um.

The table gives the macros as the final DEF places them. Coordinates are of
the lower-left corner, in die coordinates.

==============================  ==============  ==================  ======  ========
Instance                        Macro           Corner (um)         Orient  Pins
==============================  ==============  ==================  ======  ========
g_engine[0].u_buffer.u_ram      fakeram7_64x21  1.080, 18.912       MY      east
g_engine[1].u_buffer.u_ram      fakeram7_64x21  1.080, 65.376       MY      east
g_engine[2].u_buffer.u_ram      fakeram7_64x21  79.594, 65.376      R0      west
g_engine[3].u_buffer.u_ram      fakeram7_64x21  79.594, 18.912      R0      west
u_comp_table.u_ram              fakeram7_64x28  26.460, 1.104       MY      east
==============================  ==============  ==================  ======  ========

Engine 0 is placed in the south-west quadrant, engine 1 in the north-west,
engine 2 in the north-east and engine 3 in the south-east.

Every memory is moved north by less than one M4 pitch from the planned row
line, so that its pins, which are on M4, lie on M4 tracks. The router reaches a
pin off its track only with a violation, or not at all.

3 Hub floorplan
===============

The four corner-turn memories form a block of two columns, flush with the south
core edge and with each other, whose east side lies at 70% of the core width.
The west column faces the link entry in the south-west, where the amplitudes
arrive and the payload leaves. The east column faces the mapper, which is
placed between the block and the east edge that carries syn_data. The aligner
is placed west of the block, between the fec pins and the link entry.

The table gives the memories.

==========================================  ==================  ======  ========
Instance                                    Corner (um)         Orient  Pins
==========================================  ==================  ======  ========
u_corner_turn.g_slice[0].u_slice.u_memory   46.440, 1.104       R0      west
u_corner_turn.g_slice[1].u_slice.u_memory   46.440, 34.704      R0      west
u_corner_turn.g_slice[2].u_slice.u_memory   54.800, 1.104       MY      east
u_corner_turn.g_slice[3].u_slice.u_memory   54.800, 34.704      MY      east
==========================================  ==================  ======  ========

4 Pins
======

Pins on the north and south edges are on M5, pins on the east edge on M4. A
partition's clock pin is fixed at the middle of its south edge, where its tree
starts. The other pins are placed by edge and span, in the order that shortens
their nets.

The table gives the edges. Spans are fractions of the edge, west to east or
south to north.

==========  ======  ============  ====================================================
Level       Edge    Span          Ports
==========  ======  ============  ====================================================
dm_cluster  south   0 to 1        clk (at 43.116 um), rst, scan_*, pay_*, amp_*, cfg_*
dm_hub      north   0 to 1        fec_*
dm_hub      east    0 to 1        syn_*
dm_hub      south   0 to 0.5      clk (at 45.468 um), rst, scan_*, pay_*, amp_*,
                                  seq_*, cfg_*
rowan_dm    south   0 to 0.12     clk (at the south-west corner), rst_n, reg_clk,
                                  reg_rst_n, reg_*
rowan_dm    south   0.12 to 0.6   scan_en, scan_in, scan_out
rowan_dm    north   above u_hub   fec_*, each in line with the hub's pin
rowan_dm    east    beside u_hub  syn_*, each in line with the hub's pin
==========  ======  ============  ====================================================

Each fec and syn port of the top stands exactly in line with the hub's pin of the
same name. Its port buffer stands in the strip, however (section 6.2).

5 Top floorplan
===============

The top is a 3:1 rectangle. The partitions stand in one row, west to east
u_cluster0, u_cluster1, u_cluster2, u_cluster3 and u_hub, unmirrored, with
their south edges on one line so that all their pins face the strip. The row
starts 5.184 um from the west edge and ends at least 5 um from the east edge.
Its south line lies 5 um plus the tallest partition's height below the north
edge, snapped to the 0.432 um grid, which leaves 4.968 um above the clusters.

The clusters repeat every 97.2 um, eighteen M7 pitches, so every partition
sees the M7 straps at the same places. With a cluster 86.184 um wide the
channels are 11.016 um, within the specification's 12 um.

Rows exist in the south strip and, for the fec and syn port buffers, in the
margin above the hub (26 port rows from the hub's west edge to the core's east
edge). The channels between partitions, the channel of 10 um between the row
and the strip, and the other edge margins hold no cells. The strip holds the
top's own logic, the link stages and their repeaters, and the clock trunk.

The table gives the derivation, with the row and the strip as the floorplan
stage places them (2_floorplan.log and 2_floorplan.def).

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Row width                           4 x 97.2 + 90.882 = 479.682 um
Die width                           5.184 + 479.682 + 5 = 489.888 um
Die height                          489.888 / 3 = 163.35 um (on the row grid)
Die area                            489.888 x 163.35 = 80,023 um2
Partition south edges               y = 63.072 um
Strip                               y = 1.08 to 52.92 um, 51.84 um high
Partition origins (x, um)           5.184, 102.384, 199.584, 296.784, 393.984
==================================  ==========================================

6 Routing
=========

6.1 Layers
----------

Partitions route signals on M2 to M6 and the top on M2 to M7, with M1 used
only to reach cell pins. M8 and M9 carry only the supply mesh. Because M6 is
horizontal and M7 vertical, no east-west wire of the top crosses a partition,
and every east-west link runs in the strip. Clock nets between tree buffers
may use M4 to M6 in a partition and M4 to M7 at the top.

6.2 Route stage
---------------

Each level is routed in one session after its clock stage, with the
functional and the scan shift constraints both loaded at SS and FF. The global
router must end without overflow, and the stage stops if it does not. Setup and
hold are then repaired once more on the global routes, and the changed nets are
routed again. Slew and load are repaired only at placement and after the tree,
because a further repair on global routes buffers every net into or over a
partition for sharper edges, which no limit asks for (about 2,400 buffers at
the top). The kit's LEF has no antenna rules and the library no diode, so the
antenna check is expected to find nothing and stops the stage if it does. The
detailed router runs on 8 threads, and the database and DEF are written before
extraction, which drops the router's patches.

Sign-off wants a buffer between every switching port and the logic, so the
clock stage puts one on each port of every level, clocks aside. The buffers of
the top's fec and syn ports stand in the port rows above the hub (section 5),
so the fec nets cross the north margin on short straight wires. With the
buffers in the strip, as at first, those 260 nets ran over the hub on M7 to
the strip and back, and at the finer M7 pitch one of them was left shorted by
the router (R15).

buffer_ports leaves out a port whose only load is already a buffer. At the
top, the placement's repair had left 35 such buffers on scan and register
inputs 50 to 95 um from their pins, and the bank's timing model, which holds
the net from pin to buffer as one capacitance at the driving cell, read
scan_in[40] 3.2 ps slower than flat timing did (M8). The top's clock stage
therefore moves every first buffer that stands more than 10 um from its input
pin onto the pin, and keeps each net from an input pin to its buffer from
repair, which would otherwise remove the moved buffer and buffer the long net
again. Every input's first buffer then stands within 3 um of its pin, and
every port of the 900 MHz models lies within 3 ps of flat timing, scan_in
within 2.4 ps (M11). The top's setup slack at SS fell from +133.8 ps to
+111.3 ps with the move (R98).

The scan enable is held constant in both modes, and repair skips the slew of
constant nets. Later repairs also shrank its tree's cells to size 1, which
left 15 pins at 342 ps against the 320 ps limit (R14). The placement and clock
stages therefore raise every buffer and inverter of the scan enable's tree to
at least size 4 and hold them as dont_touch.

The memories' M4 supply stripes end 24 nm behind their signal pins. A pin
reached by a via from M5 then breaks the spacing to a stripe, while one reached
along M4 from outside does not. M5 is therefore closed over each memory's pin
column, to 0.1 um on either side, before routing. Without this the hub's
register files left 211 router markers, all at their pins. The top has no
memory of its own.

The following table gives the routed levels of release 1.2, from the flow's
final reports (6_final.summary.rpt) of runs R106 to R108 and, for wire and
vias, the detailed router's log (5_route.log). Timing is on extracted wires,
setup at SS and hold at SS and FF. The cluster's worst path is now the cfg
input to its capture registers, and the engine loop follows.

===========================  ===========  ===========  ===========
Quantity                     dm_cluster   dm_hub       rowan_dm
===========================  ===========  ===========  ===========
Cells (no fill)              32,848       21,506       11,017
Cell area (um2)              4,164.2      3,441.0      1,417.2
Utilization                  57.9%        58.5%        54.2%
Setup slack, SS (ps)         10.3         118.5        191.4
Engine loop slack, SS (ps)   33.5         .            .
Hold slack, SS (ps)          33.9         31.8         35.0
Hold slack, FF (ps)          11.8         12.3         12.3
Hold slack, shift (ps)       11.8         12.3         7.8
Signal wire (um)             130,925      95,580       166,851
Vias                         300,047      196,770      124,478
Router markers               0            0            0
SLVT share                   0%           0%           0%
===========================  ===========  ===========  ===========

No level needed SLVT cells. Repair may use them only while setup fails with
LVT and only while a level's share stays under 25% of its cells.

6.3 Outputs
-----------

The final stage fills every row gap with FILLER and FILLERxp5 cells, joins
their supply pins, and writes 6_final.odb, 6_final.def and the netlist
final.v. The GDS is merged by scripts/merge_gds.py from the DEF, the kit's LVT
and SLVT cell layouts and, at the top, the partitions' own GDS, in which the
top's instances of dm_cluster and dm_hub are the partitions' cells unchanged.
The kit ships no layout for the memories, so fakeram7_64x21, fakeram7_64x28 and
fakeregfile_128x64 stay empty cells, which sign-off takes as black boxes by
their LEF. Any other cell without a layout stops the merge. Pin shapes come
from the DEF on the pin datatype (251) and are copied to the drawn datatype
(0), so that each pin is metal for the decks and for a wire of the level above
that ends on it beyond the level's own wire.

Each partition's abstract LEF and its timing views at SS, TT and FF are written
from its routed database, each corner in a session of its own, with
propagated clocks and extracted wires, and from constraints without
set_driving_cell.

7 Power grid
============

Each partition has followpins on M1 and M2 and straps on M5 and M6, and its M6
straps are its supply pins. The memories join the grid through their M4 supply
pins, which the M5 straps cross. Each memory has M5 straps of its own in place
of the core straps over it, at 2.7 um in the hub (section 7.1) and 0.96 um in
the cluster (section 7.2).
The top's strip has the same grid, whose M5 and M6 straps stop at the strip. M7
straps run north to south over the whole core and land on the partitions' M6
pins, and an M8 and M9 mesh covers the die.

The table gives the straps. Each strap is a VDD and VSS pair, and the spacing is
between the two.

========  =========  ======  ============  ===========  ===============================
Level     Layer      Dir     Width (um)    Pitch (um)   Spacing and vias
========  =========  ======  ============  ===========  ===============================
both      M1, M2     H       0.018         0.54         followpins
both      M5         V       0.120         5.4          0.072
both      M6         H       0.288         5.4          0.096
dm_hub    M5 memory  V       0.120         2.7          0.072, 1.35 from the memory's edge
dm_clust  M5 memory  V       0.120         0.96         0.072, 0.48 from the memory's edge
rowan_dm  M7         V       0.544         5.4          0.096, M6 to M7 cuts at 0.078
rowan_dm  M8         H       1.6           21.6         1.0
rowan_dm  M9         V       1.6           21.6         1.0, M8 to M9 cuts at 0.114
========  =========  ======  ============  ===========  ===============================

The M7 straps land on every partition at the same x positions, taken from the
partition's own origin: VSS strap centres at 2.70 + 5.4 k um and VDD strap
centres at 3.34 + 5.4 k um, for k = 0, 1, 2 and on. A partition's own IR run
is fed only at these points on its M6 straps, so that the drop along those
straps is counted in its 1%. The bank takes its supply on its M9 straps.

The IR runs load each memory with its own Liberty power in the workload plus
the memory power of the requirements (1.2 mW for each 64x21 and 64x28 macro,
3.5 mW for each 128x64 macro), because sign-off adds that figure to the
Liberty power. Each cluster memory therefore draws 2.55 mW and each corner-turn
memory 8.47 mW in these runs. The static drop of a resistive grid fed from
fixed sources grows with every load current, so the drops measured at this
higher load bound the drops at the requirements' figures, and the IR targets
are met with margin.

7.1 Hub memory straps
---------------------

The four fakeregfile_128x64 memories carry most of the hub's supply current.
The IR run loads each with 8.47 mW, its power of 4.97 mW in the workload and the
3.5 mW of power.macro_mw, which is 12.1 mA on each rail. At the core pitch the
west column was crossed by one M5 pair, so that each of its memories fed seven
M5 to M6 vias of 1.8 mA, and the M6 straps carried that current 3.5 um west and
7.3 um east to the landings. About half of the drop arose on M6 and the rest in
the vias and the M4 pins below them.

Each memory therefore has a grid of its own, whose M5 pairs replace the core
straps over it and join its M4 supply pins and the M6 straps. The pairs start
1.35 um from the memory's lower-left corner, which keeps them outside the route
stage's M5 blockage at the pin column and outside the 1 um halo of the other
column. They end at the memory's last M4 supply pin. The offset holds for the
present outline and must be checked when the memories move.

The table gives the static drop at the hub's worst memory with the
sign-off's feed points, against the 1% limit, from runs R04, R07 and R17.

==========  ==============  ==============  ===================
Rail        Core pitch      Memory straps   and M7 pitch 5.4 um
==========  ==============  ==============  ===================
VDD         12.3 mV, 1.75%  6.73 mV, 0.96%  4.07 mV, 0.58%
VSS         13.0 mV, 1.86%  6.77 mV, 0.97%  3.85 mV, 0.55%
==========  ==============  ==============  ===================

The margin is 3%. A pair moved to 0.4 um from the west column's VDD landing
lowered VDD to 0.89% but raised VSS to 1.00%, so it was not kept.

7.2 Cluster memory straps and M7 pitch
--------------------------------------

The cluster's payload buffers stand flush with the west and east core edges,
and the east ones lay 2 to 7 um from the nearest M7 landing at the first pitch
of 10.8 um. Each of their M6 straps then carried about 2.8 mA over 1.6 um of
M6 at 1.32 ohm/um (0.288 um wide), which was about half of the drop. The
other half arose in the memories' M4 supply pins between the M5 straps, where
the current of a whole memory spreads sideways.

Two changes follow from this. The top's M7 pitch is 5.4 um, so that every
memory has a landing within 2.7 um, and each memory of the cluster has its own
M5 pairs every 0.96 um (20 M5 tracks). M7 over the partitions carries no
signal but the few vertical links, so the finer pitch costs no routing.

The table gives the cluster's worst static drop with the sign-off's feed
points after each step, against the 1% limit. Each run loads every memory with
2.55 mW (section 7 gives the reason).

============================  ==========  ================  ===================
Run and change                Rail        Drop              Worst instance
============================  ==========  ================  ===================
R06, core straps, M7 10.8     VDD         2.39%, 16.7 mV    east payload buffer
R11, memory M5 1.35, M7 10.8  VSS         1.83%, 12.8 mV    east payload buffer
R12, memory M5 1.35, M7 5.4   VDD         1.02%, 7.1 mV     composition table
R13, memory M5 0.96, M7 5.4   VDD         0.86%, 5.99 mV    composition table
R13, memory M5 0.96, M7 5.4   VSS         0.59%, 4.12 mV    composition table
============================  ==========  ================  ===================

8 Clock structure
=================

8.1 Plan
--------

clk enters at the south-west corner. A trunk in the strip runs east to a branch
point near the middle of the row and splits east and west, so that the five
partition clock pins see the same delay. Each partition builds its own tree
from the middle of its south edge, and the four clusters share one tree, being
one partition. The top's own registers hang on a branch whose latency is the
partition pin delay plus the partitions' insertion delay, taken from their
routed runs, so that every register of the bank meets one latency target.

The table gives the budgets at SS, measured flat across the bank, with the
routed figures of the spare base. Insertion and skew come from the flat clock
tree check (C12), the trunk from the top's final clock report and the
partition from the partitions' own (6_final.clock.rpt).

============================  ==========  ==============
Quantity                      Budget ps   Routed ps
============================  ==========  ==============
Insertion delay               595         385.1
Trunk to a partition pin      250         218.1 to 225.9
Inside a partition            250         166.5
Skew over all registers       100         44.9
============================  ==========  ==============

The layout is placed with ideal clocks. The clock stage builds the trunk and the
trees, then reads the constraints again with the tree built, so that the port
budgets count from the registers' mean clock arrival, and repairs setup and
hold with both corners and both modes loaded. Hold is repaired to a margin of
15 ps.

8.2 Partition trees
-------------------

A partition's tree is built of BUFx4, BUFx8 and BUFx12f cells with a BUFx12f
root, with clock wires estimated on M5 and a skew bound of 50 ps. In the
cluster each engine's clock gate (ICGx1) stands near the root of the tree and
feeds a subtree of its own engine's 437 registers, none of them a spare flop
(final.v). In release 1.1.1 the gates stood 42 to 46 ps after the pin at SS.
Gates are never copied, so that every branch has exactly one root.

The memories' clock pins are taken off the clock net before the tree is built,
because the tree builder would give them a macro tree of their own, clocked far
from the flops that write them. Afterwards each memory gets a BUFx12f of its
own, fed from the same net as the leaf buffer nearest to it, so that it is
clocked close to that leaf's registers. In release 1.1.1 the memories were
clocked at 154 to 158 ps at SS in the cluster and 153 to 161 ps in the hub.
In the hub, memory clock pins hung on the leaf itself, 25 fF each, delayed
that leaf's registers by up to 67 ps.

The table gives the routed trees of the spare base, with the tree's size from
the clock stage's reports (4_cts.log and 4_cts.memory_clocks.rpt) and the
latencies from the final clock report (6_final.clock.rpt). The registers
include the spare flops, 31 in the cluster and 32 in the hub.

=================================  ===============  ===============
Quantity                           dm_cluster       dm_hub
=================================  ===============  ===============
Registers                          2,138            4,910
Tree buffers, levels               141, 5           165, 4
Memory clock buffers               5                4
Register latency, SS (ps)          155.9 to 166.5   126.1 to 147.0
Mean register latency, SS (ps)     161.4            138.2
Mean register latency, FF (ps)     94.6             82.4
=================================  ===============  ===============

8.3 Top trunk
-------------

Trunk and branches are placed by the clock stage from the positions of the
partition clock pins. The branch point lies midway between the outermost
partition pins, at x = 243.9 um. The trunk's first BUFx16f stands beside the
clk pin in the strip's first row, and three more stand in a row at y = 48.6 um,
at most 100 um apart, up to the branch point. There the clock splits into three
branches of a repeater and a driver, all BUFx16f.

- The west driver stands midway between the clock pins of u_cluster0 and
  u_cluster1, the east driver between u_cluster3 and u_hub, and each repeater
  midway between its driver and the branch point.
- The centre branch feeds u_cluster2 alone. Its repeater stands as far east of
  the branch point as the others, its driver as far from the pin as the others
  are from theirs, and the driver is sized from BUFx4 to BUFx16f for the best
  match to the other four pins at SS (BUFx4).

The trunk's nets carry a non-default rule of double spacing at the least width,
because the width tables of M2 to M7 hold no double width and the router would
taper a wider wire. Trunk cells are marked dont-touch.

The table gives the routed arrival at each partition clock pin, from the
top's final clock report (6_final.clock.rpt).

==========  ==========  ==========
Pin         SS ps       FF ps
==========  ==========  ==========
u_cluster0  218.5       146.8
u_cluster1  218.1       146.4
u_cluster2  225.9       146.1
u_cluster3  220.4       148.7
u_hub       218.7       147.1
==========  ==========  ==========

The trunk is tuned on placement estimates, which put the pins 41 to 47 ps
later than extraction does (4_cts.branches.rpt), and u_cluster2 ends 5.5 to
7.8 ps later than the others once routed.

8.4 Register branch and reg_clk
-------------------------------

A BUFx12f beside the branch point feeds the top's 1,409 clk registers, 22
spare flops among them. The tree builder builds their tree below it (71
buffers, 4 levels, 156.4 to 161.4 ps on estimates, 4_cts.log). BUFx4 delay
cells are then added one at a time at the branch's root until the mean
register latency is within half a cell's delay of the target, which is the
mean over the five partitions of pin arrival plus that partition's routed mean
register latency. The target is 421.8 ps on estimates, and 3 cells bring the
mean to 411.6 ps (4_cts.register_branch.rpt). reg_clk has a tree of its own
for its 84 registers (8 buffers, 101.0 to 104.6 ps at SS once routed), with no
relation to clk.

The table gives the routed latency of every group of clk registers from the
top's final clock report (6_final.clock.rpt), a partition's as its pin
arrival plus its own routed latency.

============  =================  =================
Registers     SS ps              FF ps
============  =================  =================
top           365.2 to 385.1     226.7 to 234.9
u_cluster0    374.4 to 385.0     237.9 to 244.8
u_cluster1    374.0 to 384.6     237.5 to 244.4
u_cluster2    381.8 to 392.4     237.2 to 244.1
u_cluster3    376.3 to 386.9     239.8 to 246.7
u_hub         344.8 to 365.7     221.7 to 238.0
bank          344.8 to 392.4     221.7 to 246.7
============  =================  =================

At SS the top's registers have a mean latency of 379.5 ps, 2.6 ps earlier
than the mean of the clusters' and 22.6 ps later than the hub's, because the
branch is matched on estimates and to the mean over the partitions. The spread
over the bank is 47.6 ps at SS and 25.0 ps at FF.

9 Scan
======

Plain flops are replaced by scan flops of the same drive (DFFHQNx1 to 3 by
SDFHx1 to 3) right after the floorplan. Both have QN = not D in function, so the
replacement keeps the polarity of every register. A Q-type DFFHQx4, which
synthesis does not use, would become SDFHx4 with an inverter on its output.

The chains are stitched by location after a first global placement. The flops
of one clock are split into equal stripes from west to east, one stripe a chain.
A chain runs north through the west half of its stripe and back south through
its east half, so both of its ends lie near the south edge. Each chain drives its
scan_out pin through a buffer of its own.

The flops of the reset and crossing synchronizers (the registers first_stage and
second_stage of their wrappers) keep their plain cells and stay out of every
chain, so no chain ends on a synchronizer's first stage.

The table gives the chains of the spare base and their lengths, spare flops
included, from the placement's scan report (3_place.scan.rpt), the same at
both grades. The scan shift passed on every chain at both grades (C12, C13).

===========  ===========  =======  =====================
Level        Chains       Clock    Flops per chain
===========  ===========  =======  =====================
dm_cluster   0 to 7       clk      267 or 268
dm_hub       0 to 15      clk      306 or 307
rowan_dm     48 to 54     clk      199 or 200
rowan_dm     55           reg_clk  78
===========  ===========  =======  =====================

10 Checks
=========

scripts/check_floorplan.tcl reads the floorplan and placed layouts of a level
with the flow's settings, and fails on any of the following:

- utilization after the swap with taps more than 0.5 points from the
  specification's, an aspect above 1.2 (partitions) or off 3:1 (top);
- a cell inside a macro's halo, overlapping macros, or a row under 14 um;
- a memory whose pin edge faces less than 5 um of open core, or a partition
  that is mirrored, out of order, off the common south line, or more than 12 um
  from its neighbour;
- M7 landings that differ between partitions of one master;
- a port off its edge or span, or a port that no edge lists;
- a routing layer above the specification's top layer, a supply shape above
  its supply layer, or supply pins on a layer other than the level's;
- a chain longer than 400 flops, on another clock, holding a synchronizer flop,
  not reaching its scan output, a scan flop in no chain, or one whose SE is not
  driven from scan_en;
- a spare that is movable, is of another master than its name gives, or has
  a gate input or D off its tie cell, and a spare flop off the spare clock or
  in no chain.

The check also reports the spares of each field and the spare flops of each
chain. Its failing case for the spares (tests/cases/spare_loose.tcl) leaves
one spare gate's input open and one spare flop movable.

11 Speed grade at 1 GHz
=======================

11.1 Budgets
------------

The 1 GHz grade keeps the outlines, pins, memory positions, row and channels
of sections 1 to 5, and its layout is built from the same netlist. The link
budgets follow from the period as in section 4. Both ends of a link are
registered and each partition keeps one flop next to each pin, so the
top-level path gets 70% of 1,000 ps, 700 ps, and the partition the rest with
its own clock-to-output or setup. The reset leaves one top register and fans
out to every flop of a partition, so the partition's rst gets half the
period, 500 ps.

The bank's fec and syn budgets stay at 500 ps and 445 ps outside its pins.
Between those pins and the hub lie the top's port buffer, about 10 um of wire
and, on the outputs, the gate that clears them in reset. These take 50 ps at
SS whatever the clock, so the hub keeps 550 ps on fec_* and 495 ps on syn_*.
The following table gives the budgets at the partition pins.

=======================  ===========  ===========  ===================================
Pins                     900 MHz      1 GHz        Derivation
=======================  ===========  ===========  ===================================
cluster and hub links    778 ps       700 ps       70% of the period
rst                      556 ps       500 ps       half the period
hub fec_*                550 ps       550 ps       bank's 500 ps and 50 ps of wire
hub syn_*                495 ps       495 ps       bank's 445 ps and 50 ps of wire
=======================  ===========  ===========  ===================================

11.2 Routed levels
------------------

The following table gives the grade's routed levels of release 1.2, from the
flow's final reports (6_final.summary.rpt) of runs R114 to R116. Timing is on
extracted wires, setup at SS and hold at SS and FF. The sign-off figures are
in those runs.

===========================  ===========  ===========  ===========
Quantity                     dm_cluster   dm_hub       rowan_dm
===========================  ===========  ===========  ===========
Cells (no fill)              34,259       21,523       13,162
Cell area (um2)              4,312.8      3,434.4      1,612.7
Utilization                  59.8%        58.4%        54.5%
Setup slack, SS (ps)         19.9         67.0         43.8
Engine loop slack, SS (ps)   19.9         .            .
Hold slack, SS (ps)          24.2         27.1         28.2
Hold slack, FF (ps)          8.8          10.1         11.8
Hold slack, shift (ps)       8.8          10.1         11.8
Router markers               0            0            0
SLVT share                   14.0%        0%           0%
===========================  ===========  ===========  ===========

The repair at placement raises the cluster's utilization to 58.2%, against
56.6% at 900 MHz (3_place.summary.rpt), and the grades end at 59.8% and
57.9%. Its SLVT cells stand in the engines' cones, 1,153 to 1,245 an engine by
the last report of the Vt swap (5_global.vt_swap.rpt).

11.3 Grid
---------

The grade's top has its M8 and M9 straps at a pitch of 10.8 um, twice as dense
as in section 7, with the same width, spacing and first offset. That halves
the mesh's own resistance and the run along M7 from each M8 strap to a
partition's landing. M7 keeps its pitch and offsets, so the feed points of the
partitions' own IR runs are those of section 7 (signoff/dm_cluster_1ghz.sources.toml
and dm_hub_1ghz.sources.toml, written by ``make power-sources GRADE=1ghz``).

12 Spare cells
==============

12.1 Fields
-----------

Every level of both grades and both revisions carries spare cells for metal
ECOs, in groups on a regular grid over each of its fields. The group kinds,
the placement rule and the scan connection are given in Rowan-DM
specification, section 9.2. A plain group holds 11 cells and a logic group
18, each with its tie. Grid points over a memory are dropped, which removes
5 of the cluster's 36 points and 10 of the hub's 42. The following table
gives the fields.

==========  =======  ======  ====================================  =====  ======  =====
Level       Field    Grid    Placed over                           Kind   Groups  Cells
==========  =======  ======  ====================================  =====  ======  =====
dm_cluster  even     6 x 6   the core                              plain  31      341
dm_hub      even     7 x 6   the core                              plain  32      352
dm_hub      mapper   4 x 6   the level-table flops'                logic  24      432
                             bounding box (u_mapper.level_table*)
rowan_dm    strip    8 x 2   the south strip's rows                plain  16      176
rowan_dm    regport  3 x 2   the read-data registers'              plain  6       66
                             bounding box (u_config.read_data_q*)
==========  =======  ======  ====================================  =====  ======  =====

The floorplan check gives the spares as 1.08% of the cluster's placed cells,
4.39% of the hub's and 2.38% of the top's at 900 MHz, and 1.03%, 4.39% and
2.37% at 1 GHz. They are inserted after the first global placement, so the
starting utilization of section 1 is still that of the function netlist at
the floorplan. The chain lengths of section 9 include the spare flops, 31 in
the cluster's chains 0, 2, 3, 4, 6 and 7, 32 in the hub's chains 1, 3, 6, 10,
11, 13 and 15, and 22 in the top's chains 48, 49, 51 and 54. The hub's mapper
field was sized after the trial ECO (Rowan-DM specification, section 9.2).

12.2 Hub fields
---------------

The following picture shows the hub's routed spare base. Cells are grey, the
corner-turn memories light blue, the level-table flops green, the even
field's groups blue and the mapper field's orange, each group in a black
frame. Fill is left out. The mapper field stands east of the memories,
between them and the syn_data edge, where the mapper is placed.

.. image:: images/dm_hub_spares.png
   :width: 800
   :alt: Routed hub with the even field's spare groups over the core and the mapper field's groups over the level-table flops

The picture is generated. scripts/spare_picture.py drew it from the 900 MHz
build's build/dm_hub/6_final.def with the kit's LEFs, and it fails if the DEF
holds no spare.
