===========================
R126 to R141 Release 1.2
===========================

``make release THREADS=8 STAGE_THREADS=8 SIGNOFF_THREADS=14`` ran on a fresh
clone of commit 8c02250 with an empty build folder. That commit holds the
repairs of the schedule position, the payload buffer's read word and the
SLVT check, the frozen cluster core and the revision-B ECO with INVx4, as
laid out and recorded in R106 to R125. The pass took 2 h 33 min 38 s and
passed every step. This record gives its steps, the sixteen sign-off runs
(R126 to R141), the own checks (C20, C21), the mask comparisons (V9, V10),
the model comparisons (M14, M15), the bench at four periods (B13) and the
release sums.

1 Steps
=======

The table gives the steps of build/release/steps.rpt and of each grade's
build/1ghz/signoff/steps.rpt and build/signoff/steps.rpt.

=================================  ========  ========  ======  ===================
Step                               1 GHz s   900 s     Result  Runs
=================================  ========  ========  ======  ===================
synth                              12        11        pass    .
final-all (layout of every level)  156       146       pass    .
views of both partitions           2         2         pass    .
signoff, cluster                   364       351       pass    R126, R134
signoff, hub                       194       179       pass    R127, R135
signoff, top                       674       566       pass    R128, R136
checks                             229       174       pass    C20, C21
eco, equivalence-eco               62        49        pass    .
signoff, cluster, revision B       463       355       pass    R129, R137
signoff, top, revision B           620       588       pass    R130, R138
round                              74        74        pass    .
signoff, hub, A1                   212       191       pass    R131, R139
signoff, top, A1                   628       632       pass    R132, R140
signoff, top, B1                   628       618       pass    R133, R141
compare-masks                      139       130       pass    V9, V10
handoff                            213       209       pass    .
compare-views                      10        11        pass    .
compare-models                     75        73        pass    M14, M15
memory-paths                       3         3         pass    .
whole grade                        4,759     4,363     pass    .
=================================  ========  ========  ======  ===================

After both grades, ``bench-periods`` took 55 s (B13), ``mask-bad-input``
36 s and ``release-sums`` 5 s, all passing. The whole pass took 9,218 s
(2 h 33 min 38 s), with sign-off on 14 cores and every other step on 8.
The layout stages took under three minutes a grade, so sign-off is nearly
all of the time.

2 Sign-off runs
===============

Every run gave SIGNOFF PASS with the release flag set. The lock check is
not applicable in a clone that has no locked limits beside it, and
``signoff lock`` in the checkout gave LOCK PASS for the 15 locked files on
the same day. Antenna, rebuilt and faults are not applicable to any level,
levels to a partition and frozen to a base layout.

=====  ========================  =======  ========  =======  =====  ========  =======================
Run    Configuration             Seconds  Setup ps  Hold ps  IR     Power mW  ECO
=====  ========================  =======  ========  =======  =====  ========  =======================
R126   dm_cluster_1ghz           358      +25.9     +8.8     0.94%  25.22     .
R127   dm_hub_1ghz               191      +81.9     +11.1    0.65%  50.65     .
R128   rowan_dm_1ghz             668      +52.0     +12.0    1.36%  154.96    .
R129   dm_cluster_1ghz_revb      456      +24.4     +9.0     0.94%  25.25     80 added, 0 moved
R130   rowan_dm_1ghz_revb        615      +52.0     +12.0    1.36%  155.10    .
R131   dm_hub_1ghz_round         208      +17.6     +11.1    0.65%  50.67     0 changed, 346 nets
R132   rowan_dm_1ghz_round       622      +52.0     +12.0    1.36%  154.97    0 changed, 19 nets
R133   rowan_dm_1ghz_revb_round  623      +52.0     +12.0    1.36%  155.12    0 changed, 19 nets
R134   dm_cluster                345      +7.3      +10.9    0.85%  22.76     .
R135   dm_hub                    176      +134.7    +7.5     0.58%  45.78     .
R136   rowan_dm                  561      +201.6    +11.3    1.88%  139.72    .
R137   dm_cluster_revb           348      +7.2      +10.9    0.85%  22.81     80 added, 0 moved
R138   rowan_dm_revb             583      +201.6    +11.3    1.88%  139.89    .
R139   dm_hub_round              187      +69.5     +7.7     0.58%  45.80     0 changed, 350 nets
R140   rowan_dm_round            626      +201.6    +11.3    1.88%  139.74    0 changed, 6 nets
R141   rowan_dm_revb_round       612      +201.6    +11.3    1.88%  139.91    0 changed, 6 nets
=====  ========================  =======  ========  =======  =====  ========  =======================

Seconds are the longest check of each run (report.json). "0 changed" means
no cell added, resized or moved and no change below M1, the outline, the
pins or the clock tree (the frozen check), with the nets that the router
touched. Revision B's ECO rerouted 200 nets at 1 GHz and 207 at 900 MHz.
The cluster's mutant draw caught 26 of 30 and 20 of 20 control mutants, the
hub's 28 of 30 and 19 of 20, and the bank's 30 of 30 and 19 of 20. The
bank's bench covered 99.8% of lines and 99.7% of branches, and each
partition's 100% and 100%. Every bench delivered 16 levels a cycle. The top's
verdict line of R136 reads::

    SIGNOFF PASS rowan_dm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

All 226 figures of these runs that runs/signoff.csv holds equal the values
that R106 to R125 recorded there, to the file's six digits. The GDS files of
the eight layouts of each grade are byte for byte those of the build of R106
to R125, so the layouts repeat exactly at the pinned thread counts.

The DRC deck ran on its drawn 36 of the cluster's 90 windows, 36 of the
hub's 100 and 167 of the top's 833, and found no judged marker. The
unjudged markers, in rules that stock blocks break too, numbered 12,759 to 13,718 in
the partitions (11 or 12 rules), 119,661 to 119,821 in the 900 MHz tops (15
rules) and 151,766 to 152,003 in the 1 GHz tops (16 rules).

The routed 1 GHz top of R128 is shown below. The 900 MHz top is that of
R108 (record "R104 to R125 Read word, schedule position and the SLVT cap"),
whose GDS this pass rebuilt.

.. image:: images/rowan_dm_1ghz_r128.png
   :alt: Routed 1 GHz top of R128: four clusters and the hub in a row, top logic in the south strip

3 Own checks and comparisons
============================

``make checks`` passed all five checks at both grades. The flat timing
summaries at SS and FF, the clock tree report at SS, the targets report and
the scan summary of C20 and C21 are byte for byte those of C18 and C17
(record "R104 to R125 Read word, schedule position and the SLVT cap",
section 5). The table gives the main
figures.

==============================  ===================  ===================
Figure                          900 MHz (C21)        1 GHz (C20)
==============================  ===================  ===================
Scan chains                     56, 78 to 307 flops  56, 78 to 307 flops
Flat setup at SS                +31.4 ps             +19.9 ps
Flat hold at FF                 +11.8 ps             +8.8 ps
clk insertion, skew, SS         380.4, 38.6 ps       398.0, 41.3 ps
SLVT, cluster, hub, top, final  0%, 0%, 0%           14.04%, 0%, 0%
Utilization at the floorplan    54.16%, 52.16%       54.16%, 52.16%
Outline, channels               2.999:1, 11.02 um    2.999:1, 11.02 um
==============================  ===================  ===================

The targets check read the SLVT share from the final layouts::

    SLVT share   dm_cluster    14.04 % of 34,259 cells               at most 25 %                 PASS

``make compare-masks`` found the 30 layers below M1 of the A1 hub, the A1
top and the B1 top without an XOR shape against their bases at both grades
(V9 at 1 GHz, V10 at 900 MHz). ``make compare-models`` passed all twenty
runs of each grade, every port of A, B, A1 and B1 within 3 ps of flat
timing: at most 2.4 ps at 1 GHz (M14, reg_ack setup at FF) and 2.3 ps at
900 MHz (M15, reg_rdata[7] setup at SS). ``make mask-bad-input`` gave
``MASK CASES PASS: 3 cases as expected``, with the moved spare failing on
XOR shapes.

``make bench-periods`` (B13) ran every bench entry at 0.8, 1.0, 1.111 and
1.25 ns on the RTL of both revisions::

    bank: 48 of 48 runs passed
    revb: 48 of 48 runs passed
    hub: 32 of 32 runs passed

``make release-sums`` wrote runs/release_1_2.sha256: the DEF and GDS of
every layout and the views and hand-off files of both grades, 110 files a
grade. No earlier release holds these layouts, so nothing was compared.

4 Not run
=========

- Sign-off's DRC deck checked its drawn windows only. The other windows of
  each level were not checked in this pass.
- The bench raises LAST only from 0, while the input is held and
  FRAMES_ISSUED has stopped. A raise while frames flow, or from a LAST
  above 0, is not tested.
- CI is not part of the pass. It passed 13 of 13 steps on a fresh clone of
  the release note's commit 581868b (tag v1.2), with an empty HOME, in
  7 min 51 s.
