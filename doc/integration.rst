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
  of the register at its far end.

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
were compared (``make compare-views``, runs C5 and C7 of release 1.0). Every path between a
partition and another partition or the top's registers has the same slack on
the views as flat, within 0.7 ps. The paths between the hub and the top's
ports differ by up to 18.8 ps at SS, because their budgets count from the
register nearest the mean clock arrival, which on views is chosen among the
top's own registers and flat among all of the bank's. The models of the top
are compared with the flat bank in section 3.

2 Outline, pins and layers
==========================

The block is a 3:1 rectangle of 489.888 x 163.350 um, long side east-west, as
the floorplan document derives in section 5. Signals use M1 to M7. M8 and M9
carry only the supply mesh.

The following table gives the signal pins by group, from the final DEF of
run R26, whose layout release 1.0 rebuilt byte for byte, as
scripts/pin_groups.py reads it. Spans give the first and last pin centre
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
table gives it over all 14,693 clk registers and the 84 reg_clk registers of
the bank, from the flat clock tree report of run C4 on extracted parasitics.
Revision B adds no register and leaves the tree as it is.

======  ===========================  ==========  ==========================
Corner  clk insertion, min to max    clk skew    reg_clk insertion, mean
======  ===========================  ==========  ==========================
SS      337.5 to 391.1 ps            53.6 ps     107.8 ps
TT      262.1 to 294.4 ps            32.3 ps     81.7 ps
FF      218.5 to 239.4 ps            20.9 ps     66.8 ps
======  ===========================  ==========  ==========================

rst_n and reg_rst_n are asynchronous. Each needs only a clean edge at the pin.
clk and reg_clk are unrelated, and the block holds every crossing between them
internally.

The models under their constraints files were compared with the flat bank
(``make compare-models``, run M1, and M2 of release 1.0 with the same
figures). Each port's worst setup and hold slack at
SS and FF is taken in both modes of both revisions, once on the model in a
netlist that holds only the bank, and once on the routed bank from the
hand-off's netlists and parasitics under the bank's own constraints. A port
must have a slack on both sides or on neither, and the two may differ by at
most 3 ps. The model holds each pin's load as one capacitance and meets the
driving cell at the pin instead of along the routed net, and each moved
bound is rounded to 0.1 ps. The flat slack of an output includes the credit
for the clock path that the launching register shares with the register
nearest the mean, up to 18.9 ps at SS in functional mode and 51.2 ps on
scan_out in shift mode. The model cannot hold it, so the flat slack is
compared less that credit, and the model is the more pessimistic by that
amount.

The following table gives the worst slack of each port group on the model
and flat for the base, in ps. Revision B is within 0.4 ps of it in every
group. The last column is the largest difference of any port of the group
in either revision, mode or corner, after the credit.

=======================  =====  =================  =================  =================  =================  =======
Ports                    Mode   SS setup           SS hold            FF setup           FF hold            Largest
=======================  =====  =================  =================  =================  =================  =======
fec_data, fec_valid      func   305.1 / 304.9      89.7 / 90.0        437.3 / 437.4      32.5 / 32.4        -0.4
fec_ready                func   210.1 / 229.7      91.7 / 110.7       377.1 / 389.8      40.8 / 53.6        -0.7
syn_*                    func   138.3 / 157.6      114.9 / 133.9      361.1 / 373.6      54.2 / 66.9        -1.1
reg_* inputs             func   4786.4 / 4786.9    44.6 / 44.0        4865.8 / 4866.4    15.5 / 15.7        -0.9
reg_* outputs            func   4629.2 / 4638.4    173.8 / 188.8      4790.6 / 4795.8    87.5 / 92.3        -0.6
rst_n, reg_rst_n         func   1052.1 / 1052.3    none               1079.4 / 1079.4    none               -0.2
scan_in                  shift  4611.1 / 4611.4    17.3 / 16.5        4776.1 / 4776.7    9.9 / 9.2          -2.3
scan_out                 shift  4537.1 / 4557.0    84.6 / 103.7       4728.6 / 4741.2    27.9 / 40.6        -2.1
=======================  =====  =================  =================  =================  =================  =======

Each cell gives the model's slack, then the flat one. In functional mode
scan_in and scan_out have only their bounds, and their setup slack at SS is
824.7 ps and 714.4 ps on the model against 824.8 ps and 715.6 ps flat. The
other groups have the same slack in shift mode as in functional mode, apart
from the setup slack of the clk ports, whose period is then 10 ns.

The comparison was seen to fail on a model whose late arc of fec_ready is
20 ps slow, at -21.7 ps on that port. ``make model-slow-arc`` writes that
model to build/checks/cases/models, and ``make compare-models`` then reads it
with ``MODEL_VIEWS=build/checks/cases/models COMPARE_REVISIONS=base
COMPARE_MODES=func COMPARE_CORNERS=SS COMPARE_DIR=build/checks/cases/model_timing``.

4 Test
======

Scan is full, with 56 chains of at most 400 flops. Each chain stays inside one
partition instance and one clock domain, so no lockup latch is needed. scan_en
is 0 in functional mode and 1 in shift mode, and opens every engine clock
gate. The table gives the chains, from the scan reports of runs R24 to R26.
Revision B adds no flop, so its chains are the same.

========  ==========================  =======  ==============
Chains    Flops from                  Clock    Flops a chain
========  ==========================  =======  ==============
0 to 31   u_cluster0 to u_cluster3,   clk      263 to 264
          chains 8c to 8c + 7
32 to 47  u_hub                       clk      304 to 305
48 to 54  top logic                   clk      196 to 197
55        register port               reg_clk  78
========  ==========================  =======  ==============

Each flop of a chain has only an inverted output, so a chain of n flops returns
its input inverted when n is odd. Chain i runs from scan_in[i] to scan_out[i].

5 Power
=======

The static drop limit of 3% per rail is shared between the levels: 1% inside
each partition, fed where the top's M7 straps land on its M6 straps, and 2% at
the top, fed on the M9 straps. The table gives the power in the sustained
workload at TT (0.7 V) and the worst drop of each level, from runs R33 to R35
and R37 of release 1.0. The current is the same on VDD and VSS.

=================  ============  =============  =============  =============
Level              Power (mW)    Current (mA)   Drop, VDD      Drop, VSS
=================  ============  =============  =============  =============
dm_cluster         22.6          32.3           0.85%          0.59%
dm_hub             45.7          65.3           0.58%          0.55%
rowan_dm, base     139.3         198.9          1.88%          1.54%
rowan_dm, rev. B   139.4         199.2          1.88%          1.54%
=================  ============  =============  =============  =============

The bank's figure holds the four clusters and the hub (136.3 mW) and the top's
own logic (3.0 mW). The cluster's figure is that of the bank's workload, and
the hub's that of its own bench's full-rate workload. The IR runs load each 64x21 and 64x28 memory with
2.55 mW and each 128x64 memory with 8.47 mW, its own Liberty power plus the
1.2 mW or 3.5 mW of the requirements, so the drops bound those at the
requirements' figures (Rowan-DM floorplan, clocks and power, section 7).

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
