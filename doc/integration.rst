=============================
Rowan-DM integration notes
=============================

Rowan-DM is delivered as one hard block for the transmit DSP, which places 40
of them along its subcarrier spine. These notes give what chip integration
needs beyond the interface document (Rowan-DM interface and behaviour) and the
specification (Rowan-DM specification; Rowan-DM floorplan, clocks and power).

1 Views
=======

The hand-off is built by make from the checkout, and no view is committed.
``make handoff`` writes build/handoff/base and build/handoff/revb, one folder
for each revision, with the files that the following table lists and a
manifest of their sizes, SHA-256 sums and the commit. The manifest also
records the cluster's loop slack from the layout's final report and, for
revision B, the cells that the ECO added and moved.

=======================  =====================================  ===================================================
View                     File                                   Made from
=======================  =====================================  ===================================================
GDS                      rowan_dm.gds                           the top's DEF merged with the partitions' GDS
abstract                 rowan_dm.lef                           the routed top, supply pins on M9
timing models            rowan_dm_ss.lib, _tt.lib, _ff.lib      the routed top and the partitions' views, one
                                                                corner a session, constraints without
                                                                set_driving_cell
shift timing models      rowan_dm_shift_ss.lib, _ff.lib         the same from the shift constraints, with shift
                                                                views of both partitions
model constraints        rowan_dm_ss.sdc, _tt.sdc, _ff.sdc,     the bank's constraints of the mode, measured on
                         rowan_dm_shift_ss.sdc, _ff.sdc         the flat bank of the revision at the corner
netlists                 rowan_dm.v, dm_cluster.v, dm_hub.v     each level's final netlist
parasitics               rowan_dm.spef, dm_cluster.spef,        each level's final database, one set of
                         dm_hub.spef                            extraction rules (the kit has no corner variants)
constraints              rowan_dm.func.sdc, rowan_dm.shift.sdc  constraints/
=======================  =====================================  ===================================================

Revision B differs from the base only inside dm_cluster. Its GDS holds the
revised cluster, its timing models read the revised cluster's views, and its
dm_cluster.v and dm_cluster.spef are the ECO's. The top's own layout, pins and
outline are the same in both.

The timing models leave out every path exception that ends at a port, and
their arcs hold the block's own clock tree. The exceptions therefore go with
the models in a constraints file of the same name, which the integrator
applies around the macro (rowan_dm_ss.sdc with rowan_dm_ss.lib). Each file is
the bank's constraints of its mode with every comment, and the following
lines are changed for the model:

- The port budgets count from the clock arrival at the register nearest the
  mean, which the model cannot see. Each budget is moved to the clock at the
  pin by that register's early or late arrival, which the file states.
- The bounds that leave out the clock latency (scan_in and scan_out in
  functional mode, rst_n and reg_rst_n in both modes) cannot leave out the
  tree inside the model. Each port gets its own bound, moved by the latency
  of the register at its far end, counted from the clock port after its
  driving cell.
- The model has no tree, so it cannot give back the credit for the clock
  path that a launching register shares with the register nearest the mean.
  Each moved budget is widened by the credit that the flat bank gives its
  port, which a comment line of the file states. In the spare base's hand-off
  the credit at SS is up to 18.9 ps in functional mode and 46.9 ps in shift
  mode at 900 MHz, and 19.0 ps and 49.9 ps at 1 GHz.

The models' clock-to-output arcs hold delays without derating, and the
derates of the file apply to them, so no other derate may be set on the
macro. The false hold paths and the handshake bounds between clk and reg_clk
stand as in the bank's constraints.

The functional models have no hold arc on scan_in, because the functional
constraints drop that check. Shift mode, with scan_en at 1, also opens the
engine clock gates. The shift models at SS and FF are written from the shift
constraints with shift views of both partitions, and scan_in and scan_out
must be timed on them.

The partitions' views, from which the top is timed and its models are made,
were compared in release 1.1.1, on the layouts of release 1.0 (``make
compare-views``, runs C5 and C7 of release 1.0). Every path between a
partition and another partition or the top's registers had the same slack on
the views as flat, within 0.7 ps. The paths between the hub and the top's
ports differed by up to 18.8 ps at SS, because their budgets count from the
register nearest the mean clock arrival, which on views is chosen among the
top's own registers and flat among all of the bank's. The models of the top
are compared with the flat bank in section 3.

2 Outline, pins and layers
==========================

The block is a 3:1 rectangle of 489.888 x 163.350 um, long side east-west, as
the floorplan document derives in section 5. Signals use M1 to M7. M8 and M9
carry only the supply mesh.

The following table gives the signal pins by group, from the final DEF of
the spare base, as scripts/pin_groups.py reads it. They are the pins of run
R26 and the same at both grades. Spans give the first and last pin centre
along the edge, from the south-west corner of the die. Both revisions have
the same pins.

=====================================  =====  ======  =====  ======================
Pins                                   Count  Edge    Layer  Span (um)
=====================================  =====  ======  =====  ======================
fec_data                               128    north   M5     x 423.852 to 456.588
fec_valid, fec_ready                   2      north   M5     x 424.140 to 424.620
syn_data                               128    east    M4     y 80.748 to 99.564
syn_valid, syn_frame, syn_subcarrier   5      east    M4     y 69.132 to 80.652
clk, rst_n                             2      south   M5     x 1.116 to 51.276
reg_clk, reg_rst_n                     2      south   M5     x 51.372 to 54.252
reg_req, reg_write, reg_addr, reg_*    80     south   M5     x 0.780 to 58.764
scan_en                                1      south   M5     x 66.732
scan_in                                56     south   M5     x 58.860 to 293.868
scan_out                               56     south   M5     x 59.436 to 291.564
=====================================  =====  ======  =====  ======================

The block takes its supply on its M9 straps, which run north to south over
the full height of the die. The DSP's grid must cover them. The table gives
them.

======  =====  ===========  ===========  ==================  ==================
Net     Layer  Straps       Width (um)   Pitch (um)          First centre (um)
======  =====  ===========  ===========  ==================  ==================
VSS     M9     23           1.6          21.6                x 6.080
VDD     M9     23           1.6          21.6                x 8.680
======  =====  ===========  ===========  ==================  ==================

3 Timing at the boundary
========================

The port budgets of the following table are met at SS with 5% OCV. Each
counts from the mean clock arrival at the block's registers, so the DSP's
clock spine must deliver clk to the pin with the insertion delay that the
block's timing model states.

==============================  ==========  ==================================
Ports                           Budget      Against
==============================  ==========  ==================================
fec_data, fec_valid             500 ps in   clk
fec_ready                       500 ps out  clk
syn_*                           445 ps out  clk
reg_* inputs and outputs        5 ns        reg_clk
scan_in, scan_out (shift)       5 ns        clk or reg_clk (chain 55)
==============================  ==========  ==================================

The spine must balance the block's clk pin against the FEC encoder and the
synthesis bank with the insertion delay from the pin to the registers. The
table gives it over all 14,895 clk registers, 178 spare flops among them, and
the 84 reg_clk registers of the bank, from the flat clock tree check of the
layouts of release 1.2 (C17) on extracted parasitics. Revision B adds no register and
leaves the tree as it is.

======  ===========================  ==========  ==========================
Corner  clk insertion, min to max    clk skew    reg_clk insertion, mean
======  ===========================  ==========  ==========================
SS      341.8 to 380.4 ps            38.6 ps     94.6 ps
TT      265.0 to 290.2 ps            25.2 ps     69.7 ps
FF      221.6 to 241.9 ps            20.3 ps     55.5 ps
======  ===========================  ==========  ==========================

rst_n and reg_rst_n are asynchronous. Each needs a clean edge at the pin and
may assert at any time, but must be released only while clk runs at its rated
period. A reset released while clk is stopped or far slower can leave the
register port without acknowledges until the next reset released with clk at
speed. reg_clk may be stopped while reg_rst_n is asserted, and clk may then
run and rst_n be released. The port answers once reg_clk runs and reg_rst_n
has been released. clk and reg_clk are unrelated, and the block holds every
crossing between them internally.

The models under their constraints files were compared with the flat bank
(``make compare-models``, run M12 on the layouts of release 1.2). Each
port's worst setup and hold slack is taken in both modes of all four
products, at SS, TT and FF in functional mode and at SS and FF in shift
mode, once on the model in a netlist that holds only the bank, and once on
the routed bank from the hand-off's netlists and parasitics under the bank's
own constraints. A port must have a slack on both sides or on neither, and
the two may differ by at most 3 ps. The model holds each pin's load as one
capacitance and meets the driving cell at the pin instead of along the
routed net, and each moved bound is rounded to 0.1 ps.

Every port of every product is within the 3 ps bound, the largest
difference being 2.3 ps (reg_rdata[7], setup, SS). On the spare base before
release 1.2 (M8), scan_in[40] differed by 3.2 ps, since its first buffer
stood 86 um from the pin and the model holds that net as one capacitance at
the driving cell. Each input's first buffer now stands at its pin (Rowan-DM
floorplan, section 6.2), and scan_in differs by 2.0 ps at most.

The following table gives the worst slack of each port group on the model
and flat for the base, in ps (M12). Revision B differs from it by up to
17.8 ps (scan_out setup in shift mode at SS) and 11.1 ps (fec_ready and
syn_* hold at SS), since its cluster's ECO moves the partition's port
timing. A1 and B1 give the figures of A and B. The last column is
the largest difference of any port of the group in any product, mode or
corner.

=======================  =====  =================  =================  =================  =================  =======
Ports                    Mode   SS setup           SS hold            FF setup           FF hold            Largest
=======================  =====  =================  =================  =================  =================  =======
fec_data, fec_valid      func   270.4 / 270.2      118.2 / 118.5      419.8 / 419.9      47.7 / 47.6        -0.4
fec_ready                func   286.3 / 287.0      131.4 / 131.5      420.2 / 420.4      59.7 / 60.0        -0.7
syn_*                    func   262.4 / 262.8      130.8 / 131.0      430.0 / 430.1      60.0 / 60.5        -1.1
reg_* inputs             func   4761.1 / 4759.7    39.8 / 41.7        4856.9 / 4855.3    13.5 / 15.5        -2.0
reg_* outputs            func   4652.8 / 4655.0    179.0 / 177.5      4806.3 / 4808.5    91.8 / 90.2        -2.3
rst_n, reg_rst_n         func   1023.4 / 1024.1    none               1063.8 / 1064.5    none               -0.7
scan_in                  shift  4655.1 / 4654.9    15.9 / 16.1        4792.9 / 4792.9    11.3 / 11.4        -2.0
scan_out                 shift  4628.0 / 4629.5    98.4 / 98.6        4775.2 / 4775.7    35.3 / 35.5        -2.2
=======================  =====  =================  =================  =================  =================  =======

Each cell gives the model's slack, then the flat one. In functional mode
scan_in and scan_out have only their bounds, and their setup slack at SS is
857.1 ps and 788.8 ps on the model against 856.9 ps and 789.8 ps flat. The
other groups have the same slack in shift mode as in functional mode, apart
from the setup slack of the clk ports, whose period is then 10 ns.

In release 1.1.1 the comparison was seen to fail on a model whose late arc of
fec_ready is 20 ps slow, at -21.7 ps on that port. ``make model-slow-arc``
writes that model to build/checks/cases/models, and ``make compare-models``
then reads it
with ``MODEL_VIEWS=build/checks/cases/models COMPARE_REVISIONS=base
COMPARE_MODES=func COMPARE_CORNERS=SS COMPARE_DIR=build/checks/cases/model_timing``.

4 Test
======

Scan is full, with 56 chains of at most 400 flops. Each chain stays inside one
partition instance and one clock domain, so no lockup latch is needed. scan_en
is 0 in functional mode and 1 in shift mode, and opens every engine clock
gate. The table gives the chains of the spare base, spare flops included,
from the placement's scan reports, the same at both grades. The scan shift
passed on every chain (C12, C13). Revision B adds no flop, so its chains are
the same.

========  ==========================  =======  ==============
Chains    Flops from                  Clock    Flops a chain
========  ==========================  =======  ==============
0 to 31   u_cluster0 to u_cluster3,   clk      267 to 268
          chains 8c to 8c + 7
32 to 47  u_hub                       clk      306 to 307
48 to 54  top logic                   clk      199 to 200
55        register port               reg_clk  78
========  ==========================  =======  ==============

Each flop of a chain has only an inverted output, so a chain of n flops returns
its input inverted when n is odd. Chain i runs from scan_in[i] to scan_out[i].

5 Power
=======

The static drop limit of 3% per rail is shared between the levels: 1% inside
each partition, fed where the top's M7 straps land on its M6 straps, and 2% at
the top, fed on the M9 straps. The table gives the power in the sustained
workload at TT (0.7 V) and the worst drop of each level in release 1.2,
from runs R134 to R141 of its release pass. The current is the same on VDD
and VSS.

=================  ============  =============  =============  =============
Level              Power (mW)    Current (mA)   Drop, VDD      Drop, VSS
=================  ============  =============  =============  =============
dm_cluster         22.8          32.5           0.85%          0.59%
dm_hub             45.8          65.4           0.58%          0.56%
rowan_dm, A        139.7         199.6          1.88%          1.54%
rowan_dm, B        139.9         199.8          1.88%          1.54%
rowan_dm, A1       139.7         199.6          1.88%          1.54%
rowan_dm, B1       139.9         199.9          1.88%          1.54%
=================  ============  =============  =============  =============

The bank's figure for A holds the four clusters and the hub (136.8 mW) and
the top's own logic (2.9 mW). The cluster's figure is that of the bank's
workload, and the hub's that of its own bench's full-rate workload. The IR
runs load each 64x21 and 64x28 memory with 2.55 mW and each 128x64 memory
with 8.47 mW, its own Liberty power plus the 1.2 mW or 3.5 mW of the
requirements, so the drops bound those at the requirements' figures
(Rowan-DM floorplan, clocks and power, section 7).

6 Revisions
===========

Revision B gives each split's truncation remainder to the lowest level with a
nonzero count instead of the highest. It differs from the base only inside
dm_cluster, where the ECO adds 80 inverters and moves no cell (Rowan-DM
specification, section 7). The outline, pins, supply straps, scan chains,
clock tree and the hub are the same. The far-end receiver must use the
dematcher of the same revision. The table gives the views to take.

==================  ===========================  ===============================
View                Base                         Revision B
==================  ===========================  ===============================
GDS                 handoff/base/rowan_dm.gds    handoff/revb/rowan_dm.gds
LEF                 either (the same pins and    either
                    blockages)
Liberty and model   handoff/base/rowan_dm_*.lib  handoff/revb/rowan_dm_*.lib
constraints         and rowan_dm_*.sdc           and rowan_dm_*.sdc
netlists, SPEF      handoff/base                 handoff/revb (dm_cluster.v and
                                                 dm_cluster.spef are the ECO's)
bank constraints    either (the same files)      either
==================  ===========================  ===============================

7 Estimates
===========

The memories' Liberty and LEF views are typical only, so every power, drop
and memory timing figure that includes them is an estimate. These are the
power and drop figures of section 5, and the memories' own delays at SS and
FF, which are the typical values with 10% taken each way. All other figures
come from sign-off runs on extracted parasitics.

8 Speed grade at 1 GHz
======================

The 1 GHz grade is a drop-in for the 900 MHz bank at 4.0 GBd. Its outline,
pins, supply straps on M9 as far as the DSP's grid sees them, scan chains,
ports, registers and behaviour are those of sections 2 and 4 and of the
interface document, and only the clk period and the figures below differ.
``make handoff GRADE=1ghz`` writes its views to build/1ghz/handoff/base and
build/1ghz/handoff/revb, with the file names of section 1, and section 6
applies to its revisions in the same way.

8.1 What differs
----------------

The following table gives what differs from the 900 MHz grade. The SLVT
shares are those of the final reports of release 1.2 (R106, R114).

==============================  =======================  =======================
Item                            900 MHz                  1 GHz
==============================  =======================  =======================
clk period at SS                1,111 ps                 1,000 ps
Port budgets                    section 3                the same, in absolute time
SLVT share, cluster             0%                       14.0%
SLVT share, hub and top         0%                       0%
M8 and M9 strap pitch           21.6 um                  10.8 um
M9 straps, each net             23                       45, first centres as in
                                                         section 2
Views to take                   build/handoff            build/1ghz/handoff
==============================  =======================  =======================

The M9 straps keep their width (1.6 um) and first centres (VSS at x 6.080 um,
VDD at x 8.680 um), and the 1 GHz grade adds one strap of each net between
each pair of the 900 MHz grade's, so a grid that meets the 900 MHz straps
meets these.

8.2 Clock insertion
-------------------

The table gives the insertion delay from the clk pin over all 14,895 clk
registers and the 84 reg_clk registers, from the flat clock tree check of the
layouts of release 1.2 (C18) on extracted parasitics.

======  ===========================  ==========  ==========================
Corner  clk insertion, min to max    clk skew    reg_clk insertion, mean
======  ===========================  ==========  ==========================
SS      356.8 to 398.0 ps            41.3 ps     98.2 ps
TT      275.3 to 306.0 ps            30.7 ps     72.4 ps
FF      229.3 to 252.5 ps            23.1 ps     57.7 ps
======  ===========================  ==========  ==========================

8.3 Memory paths
----------------

The memories' views are typical only, so the slack of every path launched or
captured at a memory is an estimate. The constraints derate the memory cells
by 1.10 late and 0.90 early. The table gives the worst setup and hold slack at
SS into and out of each kind of memory, over all its instances, from ``make
memory-paths`` on the grade's final layouts in the release pass of
release 1.2.

====================  =====================  ===========  ===========
Memory                Use                    Setup ps     Hold ps
====================  =====================  ===========  ===========
fakeram7_64x21, in    payload buffer         372.9        81.7
fakeram7_64x21, out   payload buffer         307.8        176.7
fakeram7_64x28, in    composition table      680.1        79.2
fakeram7_64x28, out   composition table      628.2        192.9
fakeregfile_128x64,   corner turn            451.4        74.4
in
fakeregfile_128x64,   corner turn            550.5        203.6
out
====================  =====================  ===========  ===========

The least setup margin, 307.8 ps on the payload buffer's read data, is more
than three times the 87 ps that a memory would lose if it slowed from TT to
SS as the cells do.

8.4 Timing at the boundary
--------------------------

The port budgets are those of section 3, and the models and their
constraints are made and used in the same way. The table gives the worst
slack of each port group on the model and flat for the base at 1 GHz, in ps,
from run M13 on the layouts of release 1.2, in which every port is within
3 ps. Revision B's group figures differ from the base by up to 5.6 ps
(scan_out setup in shift mode at FF), and the last column is the largest difference between
model and flat in either revision, mode or corner.

=======================  =====  =================  =================  =================  =================  =======
Ports                    Mode   SS setup           SS hold            FF setup           FF hold            Largest
=======================  =====  =================  =================  =================  =================  =======
fec_data, fec_valid      func   174.3 / 174.1      107.8 / 108.2      313.6 / 313.6      42.5 / 42.6        -0.5
fec_ready                func   156.3 / 156.9      120.8 / 120.9      297.5 / 297.8      60.4 / 60.7        -0.7
syn_*                    func   52.5 / 52.9        140.3 / 140.5      263.8 / 263.9      71.3 / 71.4        -1.3
reg_* inputs             func   4747.0 / 4745.3    38.6 / 40.7        4848.4 / 4846.6    13.3 / 15.4        -2.2
reg_* outputs            func   4638.5 / 4640.7    190.9 / 189.2      4793.1 / 4795.4    99.4 / 97.6        -2.4
rst_n, reg_rst_n         func   898.8 / 898.8      none               945.0 / 944.9      none               -0.1
scan_in                  shift  4580.0 / 4579.8    41.5 / 41.7        4756.6 / 4756.6    16.5 / 18.6        -2.1
scan_out                 shift  4551.8 / 4552.8    104.3 / 104.5      4747.3 / 4747.0    38.8 / 39.0        -2.3
=======================  =====  =================  =================  =================  =================  =======

The syn_* outputs keep 52.9 ps of their 445 ps budget at SS, the least at
syn_data[115] (M13).

8.5 Power and drop
------------------

The table gives the power in the sustained workload at TT (0.7 V) and the
worst drop of each level at 1 GHz in release 1.2, from runs R126 to R133 of
its release pass, in the form of section 5. The IR runs load each 64x21 and
64x28 memory with its own Liberty power plus 1.34 mW, and each 128x64 memory
with its own plus 3.89 mW, the requirements' memory power scaled to 1 GHz.

=================  ============  =============  =============  =============
Level              Power (mW)    Current (mA)   Drop, VDD      Drop, VSS
=================  ============  =============  =============  =============
dm_cluster         25.2          36.0           0.94%          0.65%
dm_hub             50.7          72.4           0.65%          0.61%
rowan_dm, A        155.0         221.4          1.36%          1.00%
rowan_dm, B        155.1         221.6          1.36%          1.00%
rowan_dm, A1       155.0         221.4          1.36%          1.00%
rowan_dm, B1       155.1         221.6          1.36%          1.00%
=================  ============  =============  =============  =============

The bank's figure for A holds the four clusters and the hub (151.5 mW) and
the top's own logic (3.4 mW). The top's worst point lies on the hub, as at
900 MHz, and the denser mesh keeps it under the 900 MHz grade's drop.

9 Metal revision 1
==================

Metal revision 1 rounds the output levels to the nearest level instead of
truncating them and sets the low byte of ID to 1 (Rowan-DM interface and
behaviour, sections 2.2 and 5.2). It applies to both revisions, which gives
the four products of the following table.

=======  ==============  ===========  ============  ==========================================
Product  Matcher         Level rule   ID            Layout
=======  ==============  ===========  ============  ==========================================
A        base            truncated    0x524D0100    the base layout
B        revision B      truncated    0x524D0100    A with the cluster's ECO (section 6)
A1       base            rounded      0x524D0101    A with the metal ECO of the hub and top
B1       revision B      rounded      0x524D0101    B with the same metal ECO
=======  ==============  ===========  ============  ==========================================

A1 and B1 are drop-ins for A and B. The ECO rewires spare cells of the routed
hub and top in metal and via layers only, so the outline, the pins, the pins
of every view and the clock tree are those of A and B, and the layers below
M1 are the base's. The two revisions of metal revision 1 share one hub and
one top layout, and differ only in their clusters.

The following table gives the make targets. ``GRADE=1ghz`` builds the 1 GHz
grade's products in build/1ghz/round and build/1ghz/round_b instead.

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
``make round``           the layouts of A1 and B1: the hub's ECO with its GDS and views
                         (build/round/dm_hub), the top's ECO, the GDS of A1
                         (build/round/rowan_dm/6_final.gds) and of B1
                         (build/round_b/rowan_dm/6_final.gds), and the synthesis of the
                         patched RTL that the ECO is proved against
``make bench-round``     the testbenches of A1 and B1 on their patched RTL, with the
                         rounding runs
``make compare-masks``   the layers below M1 of each changed level against the base
=======================  ===================================================================

``make handoff`` writes the views of all four products, each in
build/handoff/REVISION (base, revb, round, revb_round), with a manifest that
gives the product's ID and, for A1 and B1, the spares that the ECO took.
The rounding and the spare cells are described in Rowan-DM specification,
section 9.

At 1 GHz the hub of metal revision 1 meets 1,000 ps in its timing view,
which gives a minimum period of 994.8 ps, since the ECO ties the base's dead
loads of the level table's nets (record "E2 and R62 to R83", section 3).
