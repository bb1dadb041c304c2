==================================================
R39 to R46 1 GHz grade: sign-off of both revisions
==================================================

These are the 1 GHz grade's first whole sign-off runs, one configuration at a
time, on the layouts of R38 with the top's denser mesh. Each ran with
``--record``, so runs/signoff.csv holds the grade's figures.

1 The bench's late run
======================

The first cluster run (R39) failed bench, gatesim, coverage and mutants on
one run of the bank bench, and power and ir on its configuration. The
bench's lines were these::

    run late, seed 12, clk 1000 ps, revision base
    late: input held at the first bit of frames 1 to 64
    [13238000] FAIL bench: stream at bit 23680, past the hold at 23552

The late run holds the input at chosen stream bits and checks that the frames
before them come out. Its sign holds choose frames 6 to 8 and 12 to 14 of a
new schedule, "late enough that the input has not passed them", and arm the
first hold after the schedule and the enable are written on the register
port. That write takes a fixed time on reg_clk, so at 1,000 ps the bank
takes more beats meanwhile and passes frame 6's sign boundary by one beat
before the hold is armed. The bench stops on this check of its own
sequencing, before any comparison with the model. The failure does not
depend on the layout: the RTL fails the same way in the simulator.

A copy of the bench with the sign holds one group later (frames 12 to 14 and
18 to 20), run in the simulator on the RTL, passed at 1,000 ps with 128
frames checked and dematched, and at 1,111 ps with 123 (R41). The copy was
not kept, since the bench was held unchanged for the grade and the RTL is
frozen. The grade's design files run the released plusargs with
``+period_ns=1.0``, so the late run stays in, and signoff/pending lists it
for the cluster and the top (bench and gatesim) and for every level of the
grade (coverage and mutants, which need every run to pass). The hub's own bench passes every run
at 1,000 ps, but its extra bench is the bank bench, so its coverage and
mutant draws stop on the same run (R40, R43).

The power and ir checks failed because ``[power] workload`` named the bench
run without the period plusarg. The grade's configurations now name
``test=workload,seed=1,period_ns=1.0``.

2 Results
=========

The table gives each run's verdict and main figures. Slack is sign-off's, at
SS for setup and the worst corner and mode for hold.

=====  ======================  ============  =========  =========  =========  ===============
Run    Configuration           Verdict       Setup ps   Hold ps    Power mW   Drop VDD, VSS
=====  ======================  ============  =========  =========  =========  ===============
R39    dm_cluster_1ghz         FAIL          +28.6      +12.7      .          .
R40    dm_hub_1ghz             FAIL          +89.0      +10.8      50.78      0.65%, 0.61%
R42    dm_cluster_1ghz         OPEN          +28.6      +12.7      25.05      0.94%, 0.65%
R43    dm_hub_1ghz             OPEN          +89.0      +10.8      50.78      0.65%, 0.61%
R44    rowan_dm_1ghz           OPEN          +51.8      +10.0      154.32     1.37%, 1.00%
R45    dm_cluster_1ghz_revb    OPEN          +20.1      +12.2      25.09      0.94%, 0.65%
R46    rowan_dm_1ghz_revb      OPEN          +51.8      +10.0      154.46     1.37%, 1.00%
=====  ======================  ============  =========  =========  =========  ===============

R40 ran before the pending rows existed. From R42 on, every run left open
only the rows of section 1, with levels open at the tops because their
partitions' own runs are open. 24 of the cluster's checks, 26 of the hub's,
24 of each top's and 25 of the ECO's passed, DRC among them on the deck's
drawn windows (36 of 90, 36 of 100 and 167 of 833). The sustained workload
measured 16 levels per cycle at the top.

The cluster's drop is 6.61 mV at the composition table (0.94% against 1%),
and the hub's 4.52 mV at a corner-turn memory. The top's worst point is at
the same place as in the 900 MHz grade, on the hub (439.4, 108.2 um), now at
9.56 mV (1.37%) against 13.2 mV (1.88%) with the mesh at 21.6 um, although
the bank's power rose from 139.3 to 154.3 mW. The denser mesh thus more
than covers the rise.

The following picture shows the routed 1 GHz top (R44): the partition row
along the north edge and the top logic, trunk and links in the south strip,
with the supply mesh left out.

.. image:: images/rowan_dm_r44.png
   :alt: Routed 1 GHz top level: four clusters and the hub in a row, top logic in the south strip

The ECO on the 1 GHz cluster (R45) added the 80 inverters of revision B and
moved no cell, 0.24% of 33,886 cells against 677, with no change to the
frozen ports, tree, placement, pins, pin order or outline. Its loop closes
at +20.1 ps at sign-off (+24.3 ps in the flow's report), and the equivalence
checker proved the routed ECO equal to the revision-B RTL.

3 Own checks and comparisons
============================

The project's checks passed 5 of 5 on the grade's databases (C8): scan
shift through all 56 chains, every control output known after reset, flat
setup +14.3 ps and hold +34.6 ps at SS and +11.2 ps at FF, clk insertion
378.9, 286.8 and 235.5 ps with skew 40.5, 25.5 and 17.4 ps at SS, TT and
FF, SLVT 13.18% in each cluster and 0% in the hub and the top, and the
floorplan targets. The flat worst path lies inside a cluster, and every
path through a partition pin has at least 106.9 ps of setup slack (DR-17).

``make compare-views GRADE=1ghz`` set the top on its partitions' views beside
the flat run. Every row between a partition and another partition or the
top's registers agreed within 0.7 ps, and the hub's port rows differed by up
to +16.4 ps (fec_data hold) and -13.1 ps (fec_ready hold) at SS, because
their budgets count from different reference registers on the views and
flat (Rowan-DM integration notes, section 1).

The model comparison (M3) first failed at 1 GHz on two kinds of port. The
syn_* ports missed by up to -20.5 ps, because two flat paths with nearly
equal slack and credits of 18.9 and 38.6 ps reach each of them and the
comparison took the credit of the worse. The scan ports of the reg_clk chain
missed by +5.9 and -7.3 ps, because the model constraints counted the clock
latency from the first load of reg_clk, behind 10 fF of routed wire that the
model's arcs hold. The constraints now count it from the port after its
driving cell and widen each budget by its port's credit, which the model
cannot hold, and the comparison sets model against flat directly. The
following table gives the result.

===========  ===========================  =====================  ==========================
Grade        Comparisons                  Largest difference     syn_* setup at SS, model
===========  ===========================  =====================  ==========================
900 MHz      10 of 10 passed              -2.4 ps, scan_in[52]   157.2 ps (138.3 before)
1 GHz        10 of 10 passed              -2.5 ps, reg_rdata[2]  13.8 ps (-5.1 before)
===========  ===========================  =====================  ==========================

The 900 MHz grade, rebuilt from this branch, matched release 1.0 in all 51
files of layouts, partition views and hand-off views that the release
comparison holds. Its model constraints moved by at most 0.6 ps with the
port latency and by the credits, and its comparison passed as before.

4 Not run
=========

The mutant draws and coverage of the grade were not measured, since they
stop on the late run. The DRC deck checked only its drawn windows. The
memories' views are typical only, so power, drop and memory delays are
estimates.
