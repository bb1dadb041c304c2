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

The block is a 3:1 rectangle, long side east-west, of the size that the
floorplan document derives. The FEC input pins lie on the north edge above the
hub, the synthesis output pins on the east edge, and clk, the resets, the
register port and scan on the south edge from its west end. Signals use M1 to
M7. M8 and M9 carry only the supply mesh, and the block takes its supply on
its M9 straps, which the DSP's grid must cover at their 21.6 um pitch.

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

Scan has 56 chains of at most 400 flops: chains 0 to 54 on clk and chain 55 on
reg_clk. Each flop of a chain inverts, so a chain of n flops returns its input
inverted when n is odd. scan_en is 0 in functional mode and 1 in shift mode,
and opens every engine clock gate.

5 Power
=======

The static drop limit of 3% per rail is shared between the levels: 1% inside
each partition, fed where the top's M7 straps land on its M6 straps, and 2% at
the top, fed on the M9 straps. The IR runs load each 64x21 and 64x28 memory
with 2.55 mW and each 128x64 memory with 8.47 mW, its own Liberty power plus
the 1.2 mW or 3.5 mW of the requirements, so the drops bound those at the
requirements' figures (Rowan-DM floorplan, clocks and power, section 7). The
memories' views are typical only, so every power and drop figure that
includes them is an estimate.
