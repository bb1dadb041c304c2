=============================
Rowan-DM integration notes
=============================

Rowan-DM is delivered as one hard block for the transmit DSP, which places 40
of them along its subcarrier spine. These notes give what chip integration
needs beyond the interface document (Rowan-DM interface and behaviour) and the
specification (Rowan-DM specification, Rowan-DM floorplan).

1 Views
=======

The hand-off is built by make from the checkout, and no view is committed.
``make handoff`` writes build/handoff/base and build/handoff/revb, one folder
for each revision, with the files that the following table lists and a
manifest of their sizes, SHA-256 sums and the commit. The manifest also
records the cluster's loop slack from the layout's final report and, for
revision B, the cells that the ECO added and moved.

===================  =====================================  ===================================================
View                 File                                   Made from
===================  =====================================  ===================================================
GDS                  rowan_dm.gds                           the top's DEF merged with the partitions' GDS
abstract             rowan_dm.lef                           the routed top, supply pins on M9
timing models        rowan_dm_ss.lib, _tt.lib, _ff.lib      the routed top and the partitions' views, one
                                                            corner a session, constraints without
                                                            set_driving_cell
netlists             rowan_dm.v, dm_cluster.v, dm_hub.v     each level's final netlist
parasitics           rowan_dm.spef, dm_cluster.spef,        each level's final database, one set of
                     dm_hub.spef                            extraction rules (the kit has no corner variants)
constraints          rowan_dm.func.sdc, rowan_dm.shift.sdc  constraints/
===================  =====================================  ===================================================

Revision B differs from the base only inside dm_cluster. Its GDS holds the
revised cluster, its timing models read the revised cluster's views, and its
dm_cluster.v and dm_cluster.spef are the ECO's. The top's own layout, pins and
outline are the same in both.

The timing models leave out path exceptions that end at a port, so the
scan_out pins carry plain clock-to-output arcs, which shift mode does not
need. The top's own models were not compared with flat timing of the bank.
The partitions' views, from which the top is timed and its models are made,
were compared (``make compare-views``, run C5). Every path between a
partition and another partition or the top's registers has the same slack on
the views as flat, within 0.7 ps. The paths between the hub and the top's
ports differ by up to 18.8 ps at SS, because their budgets count from the
register nearest the mean clock arrival, which on views is chosen among the
top's own registers and flat among all of the bank's.

2 Outline, pins and layers
==========================

The block is a 3:1 rectangle of 489.888 x 163.350 um, long side east-west, as
the floorplan document derives in section 5. Signals use M1 to M7. M8 and M9
carry only the supply mesh.

The following table gives the signal pins by group, from the routed top of
run R26 (scripts/pin_groups.py on its final DEF). Spans give the first and
last pin centre along the edge, from the south-west corner of the die. Both
revisions have the same pins.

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

rst_n and reg_rst_n are asynchronous. Each needs only a clean edge at the pin.
clk and reg_clk are unrelated, and the block holds every crossing between them
internally.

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
workload at TT (0.7 V) and the worst drop of each level, from runs R24 to R26
and R29. The current is the same on VDD and VSS.

=================  ============  =============  =============  =============
Level              Power (mW)    Current (mA)   Drop, VDD      Drop, VSS
=================  ============  =============  =============  =============
dm_cluster         22.6          32.3           0.85%          0.59%
dm_hub             42.8          61.1           0.58%          0.55%
rowan_dm, base     136.3         194.8          1.76%          1.44%
rowan_dm, rev. B   136.5         195.0          1.76%          1.44%
=================  ============  =============  =============  =============

The bank's figure holds the four clusters and the hub (133.3 mW) and the top's
own logic (3.0 mW). The IR runs load each 64x21 and 64x28 memory with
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
Liberty             handoff/base/rowan_dm_*.lib  handoff/revb/rowan_dm_*.lib
netlists, SPEF      handoff/base                 handoff/revb (dm_cluster.v and
                                                 dm_cluster.spef are the ECO's)
SDC                 either (the same file)       either
==================  ===========================  ===============================

7 Estimates
===========

The memories' Liberty and LEF views are typical only, so every power, drop
and memory timing figure that includes them is an estimate. These are the
power and drop figures of section 5, and the memories' own delays at SS and
FF, which are the typical values with 10% taken each way. All other figures
come from sign-off runs on extracted parasitics.
