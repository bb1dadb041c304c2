==============================================
R30 to R37 Release bars and release 1.0
==============================================

Every level of both revisions had passed sign-off at the working bars (R24
to R29), but the release bars had never been run. At a release nothing may
stay in signoff/pending and an extra bench does not count, and the hub met
its mutant bar only with its own bench as an extra bench. These runs took
the design to the release bars and then made release 1.0 in one pass from an
empty build.

1 Probes on the signed-off layouts
==================================

With the memory power rows closed (commit 33e474f, signoff/pending empty),
the cluster of both revisions was run at the release bars on the layouts of
R24 and R28, in a clone that kept their build folder. Both passed::

    SIGNOFF PASS dm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (R30)
    SIGNOFF PASS dm_cluster_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults        (R31)

The hub's own bench became its design bench, with a full-rate workload run
for the hub's power (run B6). sign-off refuses a release with --only::

    SIGNOFF ERROR: a release runs every check: drop --only

so B6 ran the function checks without --release. Its report gives the
design bench's own figures, which are what a release counts: 28 of 30 and
19 of 20 mutants, 100% of lines and branches. The bank's bench, now the
hub's extra bench, caught none of the three survivors.

A whole run of the hub at the working bars on R25's layout (R32, commit
cc859e8) then failed its record check alone::

    FAIL  record   fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_workload_from_ns, bench_workload_to_ns

The hub bench's workload prints the bounds of its power window as figures,
and the hub's power rose from 42.8 to 45.7 mW with its new activity. The
bank counts each partition at its own run's power, so the top moved from
136.3 to 139.3 mW, over the record's 2%. Recording runs of the bench and
power checks alone renewed the hub's three figures and the power of both
revisions of the top (commits cc859e8 and 51aec3a), since a release
compares figures with the record and cannot write it.

2 The release pass
==================

``make release THREADS=8 STAGE_THREADS=8`` ran on a fresh clone of commit
51aec3a with an empty build folder. The following table gives each step's
time from build/signoff/steps.rpt.

===========================  ========  ======
Step                         Seconds   Result
===========================  ========  ======
synth                        38        pass
final-all                    539       pass
views-dm_cluster             1         pass
views-dm_hub                 2         pass
signoff-dm_cluster           984       pass
signoff-dm_hub               708       pass
signoff-rowan_dm             2,348     pass
checks                       332       pass
eco                          93        pass
equivalence-eco              24        pass
signoff-dm_cluster_revb      908       pass
signoff-rowan_dm_revb        1,819     pass
handoff                      174       pass
compare-views                20        pass
compare-models               62        pass
===========================  ========  ======

The pass took 8,052 s (2 h 14 min), from 09:42 to 11:56 UTC. Synthesis and
layout of all three levels to GDS took 9.6 minutes.

The layouts came out byte for byte those of the earlier passes, so the top's
GDS has the SHA-256 of R21 to R29 (56d1f243 for the base, ec2d9af9 for
revision B). The verdict lines were::

    SIGNOFF PASS dm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (R33)
    SIGNOFF PASS dm_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (R34)
    SIGNOFF PASS rowan_dm: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (R35)
    SIGNOFF PASS dm_cluster_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults        (R36)
    SIGNOFF PASS rowan_dm_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (R37)

The table sets the main figures beside those of the working-bar pass.

=====================================  ====================  ====================
Figure                                 R24 to R29            R33 to R37
=====================================  ====================  ====================
Setup at SS, cluster (engine loop)     +30.5 ps              +30.5 ps
Setup at SS, hub                       +125.5 ps             +125.5 ps
Setup at SS, top                       +142.4 ps             +142.4 ps
Hold, worst, hub                       +8.4 ps               +8.4 ps
Mutants, hub's draw                    28/30 19/20, with     28/30 19/20, design
                                       an extra bench        bench alone
Coverage, hub                          100%, 100%, with      100%, 100%, design
                                       an extra bench        bench alone
Power, hub                             42.8 mW               45.7 mW
Power, top, base and B                 136.3, 136.5 mW       139.3, 139.4 mW
IR drop, top, VDD                      1.76%                 1.88%
IR drop, cluster and hub, VDD          0.85%, 0.58%          0.85%, 0.58%
Revision-B loop, mutants, ECO cells    +30.5, 26/30, 80/0    +30.5, 26/30, 80/0
=====================================  ====================  ====================

The top's drop rose with the hub's power, at the same place on the hub's
memories (13.2 mV at 439.4, 108.2 um), and stays under its 2%.

3 Own checks and comparisons
============================

The own checks (C6) passed 5 of 5 on the release databases with the figures
of C4: scan shift through all 56 chains, every control output known after
reset, flat setup +23.7 ps and hold +10.8 ps, clk insertion 391.1, 294.4 and
239.4 ps with skew 53.6, 32.3 and 20.9 ps at SS, TT and FF, SLVT 0%, and
utilization 54.05% and 52.16%.

The views against flat timing (C7, ``make compare-views``) gave the rows of
C5 to the tenth of a picosecond: partition-to-partition and top-register
paths within 0.7 ps, and the hub's port paths up to 18.8 ps apart, where the
flat figures hold. The models against flat timing (M2, ``make
compare-models``) passed in all eight runs of both revisions, both modes and
both corners, with the largest difference 2.3 ps (scan_in[52], setup, shift,
FF) against the 3 ps tolerance::

    base func SS
    group              check      flat    model   crpr  largest  at port
    fec_data, fec_valid setup     304.9    305.1    0.0     +0.3  fec_valid
    fec_data, fec_valid hold       90.0     89.7    0.0     -0.4  fec_data[99]
    fec_ready          setup     229.7    210.1   18.9     -0.7  fec_ready
    ...
    compare_models: passed, every port within 3 ps

The hand-off manifests name commit 51aec3a and record the cluster's loop
slack from the layout's final report (24.8 ps base, 24.9 ps revision B; the
sign-off figure, with its own extraction, is 30.5 ps) and the ECO's 80 added
and 0 moved cells.

4 Not run or not judged
=======================

The DRC deck ran on its drawn share of windows at every level (36 of 90, 36
of 100 and 167 of 833), and judges no marker in the rules that stock blocks
break too (12,489 markers in 10 rules in the cluster, 13,316 in 11 in the
hub, 119,233 in 15 at the top). After the pass, run D2 drew other windows on the release layouts
(``signoff run --only drc``, --seed 4 on dm_cluster and dm_hub, --seed 3 on
rowan_dm), and each passed with no judged marker. The TT models were written
and not compared.
Power activity comes from runs without cell delays, so glitch power is left
out.

.. image:: images/rowan_dm_r35.png
   :alt: Routed top of release 1.0, four clusters and the hub in a row

.. image:: images/dm_hub_r34.png
   :alt: Routed hub of release 1.0
