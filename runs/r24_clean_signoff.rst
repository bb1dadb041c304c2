=====================================================
R24 to R29 Sign-off of both revisions, clean checkout
=====================================================

Revision B's cluster run R22 caught 25 of 30 mutants against 26. Its
survivor 4 inverts bit 10 of the width in the top position's renormalization
shift (u_last_kept in dm_engine_precompute). That bit matters only while the
top position holds the one level left, so the fault shifts in extra payload
bits, the engine reads words that it would otherwise skip, and throughput
falls. The base bench reaches that state with the (1,0,0,127) frames of the
oversize run's second window, whose seven leading zeros make them take
amplitude 0 first and amplitude 3 for the other 127 steps. Revision B reverses
the level order, so its top position holds amplitude 0, and no frame of the
bench left amplitude 0 alone.

1 Fix
=====

The bench now also sets the first seven payload bits of every (127,1,0,0)
frame of that window (commit ae7ed51). In both revisions such a frame takes
amplitude 1 first and amplitude 0 for the other 127 steps. The checker fails
unless every frame of both compositions follows that pattern, and did fail
on a copy of the bench that left the ones out (0 of 43 frames). With the
fault placed by hand in engine 0 of every cluster of the revision-B RTL, the
window delivered 15.784 levels per cycle and the run failed, where the
unchanged bench passed at 16.000.

The project's flat timing and clock tree checks read parasitics estimated
from placement until this run, the routed levels' too, which runs C1 and C3
did not say. flat_inputs.tcl now extracts every routed level with the kit's
extraction rules (commit 575695b).

2 Run
=====

``make signoff`` was run on a fresh clone of commit ae7ed51, with THREADS=8,
STAGE_THREADS=8 and SIGNOFF_FLAGS=--record, on the build folder of R19 to
R23. The clone was moved to 575695b while the cluster's sign-off ran. That
commit changed only the flat inputs script and a comment in the checks'
make include, which no step before the checks reads, so every step ran on
the inputs of 575695b. The layout steps found their inputs unchanged, and
the base top's GDS is byte for byte that of R21. CI passed all 10 steps from
an empty build at commit ae7ed51 in about 20 minutes, alongside the first
part of this run, and again at 07ba5b7 in 16 min 10 s.

The table gives each step with its time, from build/signoff/steps.rpt.

=========================  ========  ========
Step                       Seconds   Result
=========================  ========  ========
synth                      1         pass
final-all                  332       pass
views-dm_cluster           1         pass
views-dm_hub               1         pass
signoff-dm_cluster         1,009     pass
signoff-dm_hub             819       pass
signoff-rowan_dm           2,261     pass
checks                     295       pass
eco                        54        pass
equivalence-eco            20        pass
signoff-dm_cluster_revb    1,038     fail
signoff-dm_cluster_revb    1,006     pass
signoff-rowan_dm_revb      2,340     pass
handoff                    85        pass
=========================  ========  ========

The first run of the revision-B cluster (R27) is described in section 4. The
revision-B top's run that followed it was stopped, and the last three rows
come from a second pass of those steps (build/signoff/steps_revb.rpt).

3 Base revision
===============

Each level ended SIGNOFF PASS, with every figure as in R19 to R21::

    SIGNOFF PASS dm_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dm_hub: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rowan_dm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the main figures of each run.

==========================  ==============  ==============  ==============
Figure                      dm_cluster      dm_hub          rowan_dm
==========================  ==============  ==============  ==============
Run                         R24             R25             R26
Setup at SS                 +30.5 ps        +125.5 ps       +142.4 ps
Hold, worst                 +11.0 ps        +8.4 ps         +12.3 ps
Static drop, VDD            0.85%           0.58%           1.76%
Power (TT, workload)        22.6 mW         42.8 mW         136.3 mW
Placed cells                32,304          20,657          12,673
Mutants, all and control    26/30, 20/20    28/30, 19/20    30/30, 18/20
Coverage, lines, branches   100%, 100%      100%, 100%      99.8%, 99.7%
DRC markers judged          0               0               0
==========================  ==============  ==============  ==============

4 Revision B
============

R27, the first run of the revision-B cluster, caught 26 of 30 mutants and
met the bar, survivor 4 included (caught by the oversize run). It still
ended SIGNOFF FAIL, because signoff/pending listed the mutant miss, and
sign-off fails a pending row under which nothing fails::

    PASS  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    FAIL  pending/all: nothing fails under the pending row dm_cluster_revb:mutants:all: remove the row
    SIGNOFF FAIL dm_cluster_revb (not signed off): 28 passed; failed: mutants

The revision-B top's run, whose level check would have read that report,
was stopped. Commit 4d05066 removed both revision-B rows from the pending
list, the clone was moved to it, and the two revision-B runs and the
hand-off were run again::

    SIGNOFF PASS dm_cluster_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rowan_dm_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the main figures of both runs of revision B.

==========================  =====================  =====================
Figure                      dm_cluster_revb        rowan_dm_revb
==========================  =====================  =====================
Run                         R28                    R29
Setup at SS                 +30.5 ps               +142.4 ps
Hold, worst                 +10.7 ps               +12.3 ps
Static drop, VDD            0.85%                  1.76%
Power (TT, workload)        22.7 mW                136.5 mW
Mutants, all and control    26/30, 20/20           30/30, 18/20
ECO cells added, moved      80, 0 (at most 646)    .
Equivalence                 2,107 of 2,107         .
                            registers to the
                            revision-B synthesis
DRC markers judged          0                      0
==========================  =====================  =====================

The table compares revision B's runs before and after the bench change.

==========================  =====================  =====================
Figure                      R22 and R23, 68b257b   R28 and R29, 4d05066
==========================  =====================  =====================
Cluster mutants, all        25 of 30 (bar 26)      26 of 30
Survivor 4                  survived               caught (oversize run)
Cluster verdict             FAIL (mutants)         PASS, 29 checks
Top levels check            FAIL (cluster run)     PASS
Top verdict                 FAIL (levels, frozen)  PASS, 29 checks
==========================  =====================  =====================

The cluster's worst setup path is the engine loop in both revisions, so the
loop slack is +30.5 ps at SS, and +24.9 ps by the layout's own extraction.
The frozen check found no change to ports, pins, pin order, outline, clock
tree or placement, with 213 nets routed again. The ECO step rebuilt the
layout of run E1, and every hand-off file of both revisions has the SHA-256
sum that the R19 to R23 pass gave it.

The top of revision B read both partitions' runs as passing::

    levels dm_cluster build/signoff/dm_cluster_revb/report.json says PASS
    levels dm_hub build/signoff/dm_hub/report.json says PASS

Sign-off's DRC deck checks a drawn share of each die's 10 um windows, and
found no marker in them: 36 of 90 for the cluster, 36 of 100 for the hub and
167 of 833 for the top, in both revisions. After the pass, run D1 (commit
07ba5b7) ran the DRC check alone on the same layouts with other draws
(--seed 2 and 3 on each partition, --seed 2 on the top), and every draw
passed with no judged marker, as the table gives. Draws may overlap, and
windows outside them were not checked.

==========  ====  ==========  ======  ==================
Level       Seed  Windows     Judged  Stock-rule markers
==========  ====  ==========  ======  ==================
dm_cluster  2     36 of 90    0       12,580
dm_cluster  3     36 of 90    0       12,678
dm_hub      2     36 of 100   0       13,490
dm_hub      3     36 of 100   0       13,429
rowan_dm    2     167 of 833  0       116,602
==========  ====  ==========  ======  ==================

Stock-rule markers fall in rules that the kit's stock blocks also break,
which sign-off counts and does not judge.

5 Own checks
============

The checks step (C4) passed all five checks. Flat timing and the clock tree
now read extracted parasitics, and the table compares them with C3, which
read the placement estimate of the same databases.

================================  ======================  ======================
Check                             C3, estimate            C4, extracted
================================  ======================  ======================
flat setup, SS                    +12.7 ps                +23.7 ps
flat hold, SS                     +35.9 ps                +30.5 ps
flat hold, FF                     +14.6 ps                +10.8 ps
clk insertion, SS, TT, FF         434.3, 340.4, 287.1 ps  391.1, 294.4, 239.4 ps
clk skew, SS, TT, FF              38.7, 31.0, 34.9 ps     53.6, 32.3, 20.9 ps
================================  ======================  ======================

Scan shift (56 chains of 78 to 305 flops), the four-state run after reset,
SLVT (0% everywhere), utilization (54.05% and 52.16%), outline and channels
gave the figures of C3.

6 Views against flat timing
===========================

After the run, ``make compare-views`` (C5, commit 4d05066) timed the top on
its partitions' views, one corner a session, and set the worst path through
each partition's inputs and outputs beside the flat run of C4. On every path
between a partition and another partition or a top register the views came
within 0.7 ps of flat. The paths between the hub and the top's ports
differed by up to 18.8 ps, the views being optimistic on the input hold and
output setup::

    check  partition    pins     flat     view  view-flat  view path
    hold   u_hub        inp      90.0    108.8       18.8  fec_data[124] -> u_hub/fec_data[124]
    setup  u_hub        inp     256.0    255.5       -0.5  u_cluster0/amp_level[2] -> u_hub/amp_level[2]
    hold   u_hub        out      97.4     94.2       -3.2  u_hub/fec_ready -> fec_ready
    setup  u_hub        out     213.7    231.7       18.0  u_hub/syn_data[102] -> syn_data[102]

Port budgets count from the register nearest the mean clock arrival. On the
views that register is chosen among the top's own 1,387 registers, whose
mean arrival at SS is 380.8 ps in C4, and flat among all 14,693, whose mean
is 362.1 ps, so the budgets move by about that difference. The flat figures are the ones that hold, and they pass with
90.0 ps of input hold at SS and 32.4 ps at FF. The top's own timing models,
made for the hand-off, were not compared with flat timing.

7 Layout
========

The layouts are those of R19 to R22, and the pictures of that record show
them. The top's GDS is byte for byte that of R21, and the hand-off manifest
now also records the cluster's loop slack and the ECO's cell counts.

.. image:: images/rowan_dm_r21.png
   :alt: Routed top, the same layout in R21 and R26

.. image:: images/dm_cluster_e1.png
   :alt: Routed cluster of revision B, the same layout in E1 and R28
