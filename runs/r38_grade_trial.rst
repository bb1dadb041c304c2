=====================================================
R38 1 GHz grade: loop cone, trial placement and swap
=====================================================

These runs set the cluster's SLVT budget for the 1 GHz grade and decided how
SLVT is assigned. All of them lay out the released netlist in the released
outline, with the grade's constraints (clk at 1,000 ps, links at 700 ps, the
reset at 500 ps). The hub and the top were carried along without a change.

1 Loop cone in the released layout
==================================

``make loop-cone`` (scripts/loop_cone.tcl) timed the released 900 MHz
cluster, rebuilt with its GDS identical to R33's, against the 1,000 ps
constraints and
counted each engine's cone: every cell in the fan-in of the engine's
registers, up to the registers before them. The table gives the cone and its
cells that miss by more than each margin, at placement (ideal clocks) and on
the final layout (propagated clocks, estimated wires).

===========  ======  =========  ===========  ===========  ===========  ===========
Engine       Cone    Below 0    Below -20    Below -40    Below -60    Below -80
===========  ======  =========  ===========  ===========  ===========  ===========
placement
g_engine[0]  7,221   4,532      3,886        2,831        1,332        70
g_engine[1]  7,149   4,378      3,838        3,112        1,765        209
g_engine[2]  7,186   4,428      3,936        2,972        1,271        32
g_engine[3]  7,227   4,436      3,937        3,005        1,499        177
final
g_engine[0]  7,288   4,649      4,234        3,648        2,482        709
g_engine[1]  7,222   4,490      4,038        3,608        2,578        851
g_engine[2]  7,255   4,616      4,260        3,720        2,691        1,017
g_engine[3]  7,282   4,630      4,239        3,684        2,727        950
===========  ======  =========  ===========  ===========  ===========  ===========

The worst slack was -87.7 ps at placement and -98.3 ps on the final layout.
Every failing cell lies in an engine cone (17,770 at placement). A swap of
every failing cell would make 56% of the cluster SLVT, so the budget has to
come from the cells that the worst paths share, which the trial below found.

2 Trial 0: the released flow at 1,000 ps
========================================

The released flow repairs setup first after the clock tree, with LVT only, and
frees SLVT to a second repair while setup fails. At 1,000 ps the LVT repair
took the cluster from -88.1 ps at placement to -70.7 ps after the tree. The
second repair changed no cell to SLVT: each of its sizing steps made the worst
slack worse (-73.7 ps) and was taken back, so the cluster stayed at -70.7 ps
with 0% SLVT. The hub passed after the tree at +76.4 ps.

A swap by slack on trial 0's tree database then changed every LVT cell
within a window of the worst slack to its SLVT twin, round by round with the
window widening by 5 ps. The following lines are from that session.

::

    start wns -70.66
    window 5 swapped 492 total 492 wns -63.83
    window 10 swapped 2762 total 3254 wns -49.96
    window 15 swapped 674 total 3928 wns -34.59
    window 20 swapped 1734 total 5662 wns -12.82
    window 25 swapped 494 total 6156 wns 0.24

6,156 swaps (18.7% of the cluster) closed the tree database, about 1,540 an
engine.

3 Trial 1: repair at placement and a budgeted swap
==================================================

The grade's flow now repairs setup at placement as well, LVT first, and then
assigns SLVT by slack (``swap_vt_by_slack`` in the flow library) after global
placement, after the tree and on global routes. Each round changes every LVT
cell within 10 ps of the worst slack, until setup reaches +20 ps or the
budget of the cell's group is spent. Each engine's cone has a budget of 1,800
cells and the rest of the cluster 400, which is 23% of the cluster in all.
Clock-tree cells and clock gates keep LVT, and hold is repaired at SS and FF
after each swap to the flow's margin of 15 ps.

The table gives the cluster at each stage of trial 1 from the flow's own
reports.

==================  ========  ========  =========  ========  =========  ======
Stage               Before    After     SLVT       Share     Hold FF    Cells
                    swap ps   swap ps   cells                ps
==================  ========  ========  =========  ========  =========  ======
placement           -35.4     +20.0     3,798      11.52%    .          .
clock tree          +9.7      +20.0     4,137      12.46%    +15.0      33,859
global route        +11.0     +20.0     4,466      13.19%    .          .
detailed route      .         +23.1     4,466      13.18%    +12.8      33,886
==================  ========  ========  =========  ========  =========  ======

The LVT repair at placement gained 52.7 ps (-88.1 to -35.4 ps) by sizing
10,336 cells, adding 1,427 buffers and rebuilding 1,592 small cones of logic.
The engines took 984 to 1,172 SLVT cells each, well inside their budget, and
the rest of the cluster none. The loop's routed slack was +24.5 ps, the
router found no DRC marker, and the row utilization rose from 56.2% (the
released cluster) to 58.8%.

The following picture shows the routed cluster of trial 1, which sign-off
took as it stands (R42). The engines fill the core between the payload
buffers on the west and east edges and the composition table on the south
edge.

.. image:: images/dm_cluster_r42.png
   :alt: Routed 1 GHz cluster: four engines between the payload buffers, composition table at the south edge

4 Decision
==========

The budget stays at 1,800 cells an engine and 400 elsewhere, and the flow's
target at +20 ps, since the routed slack landed 3 ps above it. No placement
region, loop buffer or RTL change is needed for the cluster. Sign-off of the
routed cluster is R39.
