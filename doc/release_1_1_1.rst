=======================
Rowan-DM release 1.1.1
=======================

Release 1.1.1 signs off the 1 GHz speed grade of release 1.1. It changes one
run of the testbench and nothing in the design: the RTL, netlists, layouts,
GDS and hand-off views of both grades are those of releases 1.0 and 1.1, file
for file. It was built at commit 2826ea4 by ``make release`` on a fresh clone
with an empty build folder. The tag v1.1.1 is on the commit that adds this
note, and the commits after 2826ea4 change only documents, run records and the
bench sums that the next release compares with. Because the bench differs from
that of release 1.1, the one command signed off both grades in both revisions
at the release bars, ran each grade's own checks, ECO proof, hand-off and
comparisons, compared every layout and view with the sums of the release that
first gave it, and ran the bench at four clk periods.

Both grades are signed off. All ten configurations gave SIGNOFF PASS at the
release bars (section 2), every own check, ECO proof and comparison passed,
and the layouts and views of both grades equal their released sums, 51 of 51
files of release 1.0 and 71 of 71 of release 1.1 (V2). The pass took 127 min
42 s (Rowan-DM runs, record "B7 to R61 Release 1.1.1").

1 Changes
=========

The late run of the bench (``+test=late``) holds the input between the sign
halves of six frames. In release 1.1 those holds were armed after the
enable's register write had been acknowledged on reg_clk, with the input
free, and at 1,000 ps the bank took one beat more than the first hold
allowed in that time. The bench then stopped on its own sequencing check,
before any comparison with the model. In release 1.1.1 the input is held
before the enable, as it already was for the run's payload holds, so the
holds do not depend on the ratio of clk to reg_clk. Every hold and check of
the run is kept. The table lists what else changed.

================================  ==========================================================
Item                              Change
================================  ==========================================================
Testbench                         late run: input held before the enable of the sign holds
RTL, constraints, layouts         none
Flow                              the Vt swap closes the report that it reads back, with
                                  layouts unchanged
Hand-off views                    none: those of release 1.0 (900 MHz) and 1.1 (1 GHz)
``make bench-periods``            new: every bench run on the RTL at 0.8, 1.0, 1.111 and
                                  1.25 ns, also run in CI
``make late-bad-inputs``          new: the late run on two bad inputs
``make release``                  signs off both grades when the bench has changed since
                                  the previous release, and compares both with their sums
signoff/pending                   empty
================================  ==========================================================

2 Figures
=========

The table gives the run in which each configuration gave SIGNOFF PASS.

=========================  ==========================  ==========================
Level                      900 MHz                     1 GHz
=========================  ==========================  ==========================
cluster                    dm_cluster (R57)            dm_cluster_1ghz (R52)
hub                        dm_hub (R58)                dm_hub_1ghz (R53)
top                        rowan_dm (R59)              rowan_dm_1ghz (R54)
cluster, revision B        dm_cluster_revb (R60)       dm_cluster_1ghz_revb (R55)
top, revision B            rowan_dm_revb (R61)         rowan_dm_1ghz_revb (R56)
=========================  ==========================  ==========================

The own checks ran as C10 at 1 GHz and C11 at 900 MHz, the model
comparisons as M6 and M7, and the comparison with the released sums as V2.
The table gives the main figures of both grades in the release pass.

=======================================  ==================  ===================  ===================
Figure                                   Limit               1 GHz                900 MHz
=======================================  ==================  ===================  ===================
Verdict at the release bars              SIGNOFF PASS        PASS, 5 of 5         PASS, 5 of 5
                                                             (R52 to R56)         (R57 to R61)
Throughput, sustained, k = 245           16 levels/cycle     16.0                 16.0
Setup slack at SS, cluster, hub, top     >= 0                +28.6, +89.0,        +30.5, +125.5,
                                                             +51.8 ps             +142.4 ps
Engine loop at SS, revision B            >= 0                +20.1 ps             +30.5 ps
Hold slack, worst corner and mode        >= 0                +10.0 ps (top)       +8.4 ps (hub)
Static IR drop, cluster, hub, top        1%, 1%, 2%          0.94, 0.65, 1.37%    0.85, 0.58, 1.88%
Coverage, bank, lines and branches       >= 90%              99.8%, 99.7%         99.8%, 99.7%
Mutants, bank's draw                     26/30, 14/20        30/30, 18/20         30/30, 18/20
Mutants, cluster's draw, both revisions  26/30, 14/20        26/30, 20/20         26/30, 20/20
Mutants, hub's draw, own bench           26/30, 14/20        28/30, 19/20         28/30, 19/20
ECO cells added or moved, cluster        <= 2%               80 added, 0 moved    80 added, 0 moved
Models against flat, every port          3 ps                2.5 ps at most       2.4 ps at most
Layouts and views against their sums     identical           61 of 61 (1.1)       51 of 51 (1.0)
=======================================  ==================  ===================  ===================

The 1.1 sums also hold the 900 MHz hand-off's model constraints, 10 files,
which were identical too. ``make bench-periods`` passed all 128 runs of the
bank's and the hub's benches at the four clk periods (B7). The bench of
release 1.1 failed the late run at 0.8 and 1.0 ns and nothing else. CI
(``bash .ci/run``) passed all 12 steps from an empty build at commit ee056d6
in 12 min 40 s, and at 15abd26 in 12 min 58 s.

3 Known limits
==============

- The memories' views are typical only, so power, IR drop and the memories'
  own delays are estimates.
- Power activity comes from simulation without cell delays, so glitch power
  is left out.
- Sign-off's DRC deck checks a drawn share of each die's 10 um windows.
- The cell count is over plan (about 145,000 against 117,000).
- Sign-off's rtl check rests some compare points of the engines' code
  registers on random cycles, as it states. The routed netlists are proved
  equal to their synthesis.
