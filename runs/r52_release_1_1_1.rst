==============================
B7 to R61 Release 1.1.1
==============================

Release 1.1 left the 1 GHz grade unsigned because the bench's late run
(``+test=late +seed=12``) stopped at 1,000 ps on its own sequencing check.
This record gives the cause found in the simulator, the fix, the probe of
every bench run at four clk periods (B7), the bad inputs of the late run,
the first coverage and mutant draws of the grade (B8), and the release pass
of both grades (R52 to R61, C10, C11, M6, M7, V2).

1 The late run
==============

The late run first holds the input at the first bit of 64 frames, then
drains, writes a new schedule, enables traffic and holds the input between
the sign halves of six frames. ``drain()`` frees the input at its end, so
the sign holds started with the input free. Trace lines added to a scratch
copy of the bench of release 1.1 gave the stream position around the
enable's register write. The schedule writes took no beat, since traffic was
off, and the enable's write took 70 ns, seven reg_clk cycles, while the bank
started frames and took beats.

==========  ===============  ===============  ===============  =================
clk period  Stream before    Stream after     Beats during     First sign hold
            the enable       the enable       the write
==========  ===============  ===============  ===============  =================
0.8 ns      23,296           24,832           12               24,320, passed
1.0 ns      22,528           23,680           9                23,552, passed
1.111 ns    21,760           22,656           7                22,784
1.25 ns     21,248           21,888           5                22,272
==========  ===============  ===============  ===============  =================

The first hold lies 8 beats past the stream's position, so any clk period
at which the bank takes more than 8 beats in seven reg_clk cycles stops the
run with ``bench: stream at bit 23680, past the hold at 23552``. This
confirms the cause stated for the run. One detail differs from a simple
reading: the input was free during the schedule writes too, but the bank
takes no beat while traffic is off, so only the enable's write counts.

The fix holds the input before the enable, as the payload holds already do,
and each hold releases it until the stream reaches its boundary. The diff
against the bench of release 1.1 (commit 7d206b4) is this::

    --- a/tb/rowan_dm_tb.sv
    +++ b/tb/rowan_dm_tb.sv
    @@ -1609,7 +1609,10 @@ module rowan_dm_tb;
         $display("late: input held at the first bit of frames %0d to %0d", first + 1, first + LATE_FRAMES);
         drain();

    -    // Sign holds
    +    // Sign holds. The input is held before the enable, as for the payload
    +    // holds, because the bank takes beats while the enable's write is
    +    // acknowledged on reg_clk, and their number grows with the clk rate.
    +    input_paused = 1'b1;
         schedule.delete();
         for (int position = 0; position < SPLIT_SCHEDULE_LENGTH; position++)
           schedule.push_back(SPLIT_SCHEDULE[position]);
    --- a/tests/cases/late.svh
    +++ b/tests/cases/late.svh
    @@ -12,7 +12,7 @@ localparam int LATE_HOLD       = 24;

     // Sign holds. The frame at k = 64 moves the stream half a beat. Frames 0 to
     // 2 of every other group of three are held, counted from the first frame
    -// of the schedule, late enough that the input has not passed them.
    +// of the schedule.

The 64 payload holds, the six sign holds at frames 6 to 8 and 12 to 14 of
the schedule, and every check of the run are those of release 1.1. The rest
of the bench is unchanged.

2 Bench at four periods (B7)
============================

``make bench-periods`` ran every entry of the bank's design file (base and
revision B) and of the hub's on the RTL at 0.8, 1.0, 1.111 and 1.25 ns, in
Verilator as sign-off builds the bench, with reg_clk at 10 ns. The design
files of dm_cluster, rowan_dm and their 1 GHz and revision-B versions share
the bank's twelve entries, which differ only in ``+period_ns``, and the
script replaces that plusarg. The table gives the results.

======================================  ========  ==============================
Bench and RTL                           Runs      Result
======================================  ========  ==============================
bank, bench of release 1.1, base RTL    48        46 pass; late fails at 0.8 and
                                                  1.0 ns on the sequencing check
bank, fixed bench, base RTL             48        48 pass
bank, fixed bench, revision-B RTL       48        48 pass
hub bench, hub RTL                      32        32 pass
======================================  ========  ==============================

No run stopped on a comparison with the model, so the probe found no design
fault, and no other run stopped on its own sequencing. The fixed late run
checked and dematched 129, 122, 117 and 114 frames at 0.8, 1.0, 1.111 and
1.25 ns. The bench of release 1.1 checked 118 at 1.111 ns.

3 Bad inputs of the late run
============================

``make late-bad-inputs`` applies each patch of the following table to a copy
of the checkout and runs the late run at the four periods. Each of the eight
runs stopped with the message that goes with its fault.

=================================  ==========================================  =======================================
Patch                              Fault                                       First failing line at 1.0 ns
=================================  ==========================================  =======================================
late_hold_one_beat_late.patch      each sign hold armed once the stream is a   ``bench: stream at bit 23680, past the
                                   beat past its boundary                      hold at 23552``
late_signs_half_done.patch         a corner-turn slot released once its        ``frame 92 delivered with 128 of its
                                   amplitudes are written, signs or not        192 input bits taken``
=================================  ==========================================  =======================================

Frame 92 is the first sign hold of the schedule (frame 86 is its first
frame), so the planted fault is caught where the run aims, by the bench's
own check. A first attempt that marked the signs complete at the fourth
word instead was stopped earlier by the RTL's sign_overwrite assertion, so
it did not show the bench's check and was not kept. The same target with a
patch that changes only a comment printed ``0 of 4 late runs stopped`` and
failed.

4 First draws of the grade (B8)
===============================

With the late run fixed, ``--only lock,design,bench,coverage,mutants`` ran
on dm_cluster_1ghz, rowan_dm_1ghz and rowan_dm at commit 7e66649, each with
its own output folder. Every run of the bench passed, and the draws are
those of the 900 MHz grade, since the RTL is the same.

=================  ===========  ==============  ==========  ==========
Configuration      Bench items  Coverage        Mutants     Control
=================  ===========  ==============  ==========  ==========
dm_cluster_1ghz    15 of 15     100%, 100%      26 of 30    20 of 20
rowan_dm_1ghz      16 of 16     99.8%, 99.7%    30 of 30    18 of 20
rowan_dm           16 of 16     99.8%, 99.7%    30 of 30    18 of 20
=================  ===========  ==============  ==========  ==========

Coverage gives lines, then branches, with a bar of 90%. The mutant bars are
26 of 30 and 14 of 20. The survivors are those of release 1.0 (cluster 9,
10, 14 and 17; bank control 97 and 110), which no stimulus at the ports can
show (Rowan-DM testbench, section 6). No draw was below its bar, so no new
test case was needed. ``--only gatesim`` on rowan_dm_1ghz passed 24 of 24
runs on the netlists of release 1.1.

5 Release pass
==============

``make release THREADS=8 STAGE_THREADS=8`` ran on a fresh clone of commit
2826ea4 with an empty build folder and took 127 min 42 s. The bench's files
differ from the sums of release 1.1 in runs/release_bench.sha256 (the late
run and its case file), so the release signed off both grades at the release
bars. The table gives each step from build/release/steps.rpt,
build/1ghz/signoff/steps.rpt and build/signoff/steps.rpt.

==============================  ========  ======  =====
Step                            Seconds   Result  Run
==============================  ========  ======  =====
synth, 1 GHz                    11        pass    .
final-all, 1 GHz                167       pass    .
views of both partitions        1         pass    .
signoff-dm_cluster_1ghz         490       pass    R52
signoff-dm_hub_1ghz             281       pass    R53
signoff-rowan_dm_1ghz           913       pass    R54
checks, 1 GHz                   197       pass    C10
eco, 1 GHz                      41        pass    .
equivalence-eco, 1 GHz          13        pass    .
signoff-dm_cluster_1ghz_revb    452       pass    R55
signoff-rowan_dm_1ghz_revb      946       pass    R56
handoff, 1 GHz                  110       pass    .
compare-views, 1 GHz            11        pass    C10
compare-models, 1 GHz           44        pass    M6
memory-paths, 1 GHz             3         pass    .
synth                           13        pass    .
final-all                       148       pass    .
views of both partitions        2         pass    .
signoff-dm_cluster              480       pass    R57
signoff-dm_hub                  326       pass    R58
signoff-rowan_dm                985       pass    R59
checks                          219       pass    C11
eco                             47        pass    .
equivalence-eco                 16        pass    .
signoff-dm_cluster_revb         526       pass    R60
signoff-rowan_dm_revb           986       pass    R61
handoff                         115       pass    .
compare-views                   11        pass    C11
compare-models                  40        pass    M7
memory-paths                    4         pass    .
compare-release                 3         pass    V2
bench-periods                   58        pass    B7
==============================  ========  ======  =====

The 1 GHz grade took 61 min 21 s and the 900 MHz grade 65 min 19 s. The ten
verdict lines were these::

    SIGNOFF PASS dm_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_hub_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dm_cluster_1ghz_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm_1ghz_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dm_cluster_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table sets the 1 GHz grade's verdicts beside those of release 1.1.

====================  =======================================  ===================
Configuration         Release 1.1 (R47 to R51)                 Release 1.1.1
====================  =======================================  ===================
dm_cluster_1ghz       FAIL: bench, coverage, mutants, gatesim  PASS, 29 checks
dm_hub_1ghz           PASS, 29 checks                          PASS, 29 checks
rowan_dm_1ghz         FAIL: the same and levels                PASS, 30 checks
dm_cluster_1ghz_revb  FAIL: bench, coverage, mutants, gatesim  PASS, 30 checks
rowan_dm_1ghz_revb    FAIL: the same and levels                PASS, 30 checks
====================  =======================================  ===================

The late run, which stopped in release 1.1, passed in every place that runs
it. These lines are from the report of R54::

    bench    run/test=late,seed=12,period_ns=1.0      BENCH PASS
    gatesim  synth/test=late,seed=12,period_ns=1.0    passes from seed1, seed2, seed3, ones
    gatesim  final/test=late,seed=12,period_ns=1.0    passes from seed1, seed2, seed3, ones
    coverage lines     99.773 % (at least 90), 879 of 881 covered
    mutants  all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    record   listed    0 figures are not in runs/signoff.csv (--record writes them)

Every recorded figure of the ten configurations lay within its tolerance of
runs/signoff.csv, and none moved, so the file was not recorded again. The
table gives the main figures.

=======================================  ==================  ==================  ==================
Figure                                   Limit               1 GHz (R52 to R56)  900 MHz (R57 to
                                                                                 R61)
=======================================  ==================  ==================  ==================
Setup slack at SS, cluster, hub, top     >= 0                +28.6, +89.0,       +30.5, +125.5,
                                                             +51.8 ps            +142.4 ps
Engine loop at SS, revision B            >= 0                +20.1 ps            +30.5 ps
Hold slack, worst corner and mode        >= 0                +10.0 ps (top)      +8.4 ps (hub)
Static IR drop, cluster, hub, top        1%, 1%, 2%          0.94, 0.65, 1.37%   0.85, 0.58, 1.88%
Power at TT in the workload, top         .                   154.3 mW            139.3 mW
Coverage, bank and cluster               >= 90%              99.8/99.7%,         99.8/99.7%,
                                                             100/100%            100/100%
Mutants, bank, cluster (both revisions)  26/30, 14/20        30/30 18/20,        30/30 18/20,
                                                             26/30 20/20         26/30 20/20
Mutants, hub, own bench                  26/30, 14/20        28/30, 19/20        28/30, 19/20
ECO cells added or moved, cluster        <= 2%               80 added, 0 moved   80 added, 0 moved
Flat setup and hold across the bank      >= 0                +14.3, +11.2 ps     +23.7, +10.8 ps
Clock insertion and skew, flat, SS       595 ps, 100 ps      378.9, 40.5 ps      391.1, 53.6 ps
SLVT share, cluster, hub, top            <= 25%              13.18%, 0%, 0%      0%, 0%, 0%
Models against flat, every port          3 ps                2.5 ps              2.4 ps
=======================================  ==================  ==================  ==================

``make compare-release`` (V2) then checked every layout and view of both
grades against their released sums. All 51 files of runs/release_1_0.sha256
and all 71 of runs/release_1_1.sha256 were identical, so the layouts, GDS,
partition views and hand-off views are those of releases 1.0 and 1.1, and
the pictures of those layouts stand (doc/images/rowan_dm.png for the
900 MHz top, runs/images/dm_cluster_r42.png and runs/images/rowan_dm_r44.png
for the 1 GHz cluster and top). The 1 GHz top of R54 and R56 is this one.

.. image:: images/rowan_dm_r44.png
   :alt: Routed 1 GHz top: four clusters and the hub in a row, top logic in the south strip

The Vt swap's change to how it reads back its report left every 1 GHz
layout as released. The last step,
``make bench-periods``, passed 48, 48 and 32 runs.

6 Not run
=========

- No further DRC draw was made. Sign-off's deck checks its drawn share of
  each die's windows, the same draw as in releases 1.0 and 1.1, since the
  layouts are identical.
- CI ran on commit ee056d6, which differs from 2826ea4 only in documents,
  and passed all 12 steps from an empty build in 12 min 40 s.
- The memories' views are typical only, so power, drop and memory path
  slacks remain estimates.
- ``make late-bad-inputs`` is not a release step. It ran at commit 7e66649
  with the results of section 3.
