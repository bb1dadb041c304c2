======================
R47 to R51 Release 1.1
======================

``make release THREADS=8 STAGE_THREADS=8`` ran on a fresh clone of commit
7d206b4 with an empty build folder. It built the 1 GHz grade from synthesis
to GDS, signed off its five configurations at the release bars, ran its own
checks (C9), the revision-B ECO with its proof, the hand-off, the view and
model comparisons (M4) and the memory-path list, then rebuilt the 900 MHz
grade, compared its models with flat timing (M5) and its layouts and views
with release 1.0 (V1).

1 Steps
=======

The table gives each step of the pass from build/release/steps.rpt and
build/1ghz/signoff/steps.rpt.

==============================  ========  ======  =====
Step                            Seconds   Result  Run
==============================  ========  ======  =====
synth, 1 GHz                    20        pass    .
final-all, 1 GHz                272       pass    .
views of both partitions        3         pass    .
signoff-dm_cluster_1ghz         780       fail    R47
signoff-dm_hub_1ghz             422       pass    R48
signoff-rowan_dm_1ghz           1,257     fail    R49
checks                          284       pass    C9
eco                             74        pass    .
equivalence-eco                 18        pass    .
signoff-dm_cluster_1ghz_revb    653       fail    R50
signoff-rowan_dm_1ghz_revb      1,249     fail    R51
handoff                         184       pass    .
compare-views                   17        pass    C9
compare-models                  64        pass    M4
memory-paths                    6         pass    .
synth final-all eco handoff     448       pass    .
compare-models, 900 MHz         56        pass    M5
compare-release-1.0             2         pass    V1
==============================  ========  ======  =====

The pass took 96 min 52 s, 88 min of it for the 1 GHz grade.

2 Verdicts
==========

Every layout, view and figure of the 1 GHz grade came out byte for byte and
figure for figure as in R42 to R46. The verdict lines were these::

    SIGNOFF FAIL dm_cluster_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF PASS dm_hub_1ghz: 29 passed
    SIGNOFF FAIL rowan_dm_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels
    SIGNOFF FAIL dm_cluster_1ghz_revb (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL rowan_dm_1ghz_revb (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

At the release bars nothing may stay open, so the rows of the bench's
late run (record "R39 to R46 1 GHz grade: sign-off of both revisions",
section 1) fail where they stood open before. The cluster failed bench,
coverage, mutants and gatesim and nothing else, and so did revision B's
cluster. The tops failed those and levels, since their cluster's own run
failed. The hub's design bench is its own, whose every run passes at
1,000 ps, and an extra bench does not count at the release bars, so the hub
gave SIGNOFF PASS with 28 of 30 and 19 of 20 mutants caught, as at 900 MHz.

3 Figures
=========

The table gives the main figures of the pass.

========================================  ======================  =====
Figure                                    1 GHz grade             Run
========================================  ======================  =====
Setup slack at SS, cluster, hub, top      +28.6, +89.0, +51.8 ps  R47 to R49
Setup slack at SS, revision B cluster     +20.1 ps                R50
Hold slack, worst corner and mode         +10.0 ps (top)          R49
Throughput, sustained                     16.0 levels/cycle       R49
Power at TT, cluster, hub, bank           25.1, 50.8, 154.3 mW    R47 to R49
Static drop, cluster, hub, top (VDD)      0.94%, 0.65%, 1.37%     R47 to R49
ECO cells added, moved                    80, 0 (limit 677)       R50
Flat setup, hold at SS and FF             +14.3, +34.6, +11.2 ps  C9
Clock insertion and skew at SS            378.9 ps, 40.5 ps       C9
SLVT share, cluster, hub, top             13.18%, 0%, 0%          C9
Models against flat, 1 GHz and 900 MHz    2.5 ps, 2.4 ps at most  M4, M5
========================================  ======================  =====

4 The 900 MHz grade
===================

The 900 MHz grade was rebuilt from synthesis with the branch's scripts. All
51 files that runs/release_1_0.sha256 holds matched release 1.0: the final
DEF and GDS of every level and of revision B, the partitions' LEF and
Liberty views of both revisions, and every hand-off view but the model
constraints. The model constraints differ from 1.0's by the corrected port
latency (0.6 ps or less) and the clock credits, and M5 passed all ten
comparisons with the largest difference 2.4 ps (scan_in[52]). Since no
layout or view differed, the 900 MHz grade was not signed off again, and
release 1.0's runs R33 to R37 stand for it.

5 Not run
=========

The grade's coverage and mutant draws at the cluster and the top did not
run, since they stop on the late run. DRC checked the deck's drawn windows
only. One more draw on each partition of the grade (D3, ``signoff run
--only drc --seed 2``) found no judged marker either, with these notes::

    PASS  drc  3 of 3 items passed (dm_cluster_1ghz)
          note: the deck ran on 36 of the die's 90 windows; --seed draws others
    PASS  drc  3 of 3 items passed (dm_hub_1ghz)
          note: the deck ran on 36 of the die's 100 windows; --seed draws others

The release's layouts are byte for byte those of R42 to R46, so the
pictures of records R38 and R39 show them.
