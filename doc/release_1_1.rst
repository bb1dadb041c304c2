=====================
Rowan-DM release 1.1
=====================

Release 1.1 adds a 1 GHz speed grade of the Rowan-DM bank, 16 levels per
cycle at 4.0 GBd, as a drop-in for the 900 MHz bank of release 1.0, in both
revisions. It was built at commit 7d206b4, tagged v1.1, by ``make release`` on
a fresh clone with an empty build folder. That one command built and signed
off every level of the 1 GHz grade in both revisions at the release bars,
ran the grade's own checks, comparisons and hand-off, rebuilt the 900 MHz
grade and compared its layouts and views with release 1.0.

The 1 GHz grade is not signed off. The hub gave SIGNOFF PASS, and the cluster,
the top and revision B failed only the checks that rest on the bench's
late run (section 3). The 900 MHz grade rebuilt byte for byte as
released (V1), so release 1.0's sign-off stands for it. The commits between
release 1.0 and the grade changed only documents and run records.

1 Contents
==========

The 1 GHz grade has the RTL, netlist, outlines, pins, memory positions,
partition row and channels of release 1.0. Only the clk period changes, with
the port budgets in absolute time and the link budgets at 70% of the period.
The table gives what differs in the layout.

================================  ============================  ============================
Item                              900 MHz (release 1.0)         1 GHz (release 1.1)
================================  ============================  ============================
clk period at SS                  1,111 ps                      1,000 ps
SLVT, cluster                     0%                            13.18%, by slack, 984 to
                                                                1,172 cells an engine
SLVT, hub and top                 0%                            0%
Top M8 and M9 strap pitch         21.6 um                       10.8 um
Revision-B ECO                    80 inverters, 0 moved         80 inverters, 0 moved
================================  ============================  ============================

The grade is built beside the 900 MHz grade by ``make GRADE=1ghz`` into
build/1ghz (Rowan-DM specification, section 8). The cluster repairs setup at
placement with LVT first and then takes SLVT by slack, within a budget of
1,800 cells an engine that R38 set. Its engine loop closed at +28.6 ps with
13.18% SLVT (R42). The hub and the top meet 1,000 ps with LVT alone. The
top's denser M8 and M9 mesh takes its static drop from 1.88% at 900 MHz to
1.37%.

``make handoff GRADE=1ghz`` writes the grade's views to build/1ghz/handoff/base
and build/1ghz/handoff/revb, with the files of release 1.0 (Rowan-DM
integration notes, sections 1 and 8). The 900 MHz views stay in
build/handoff. In both grades the model constraints now count the clock
latency from the clock port after its driving cell and carry each port's
clock path credit, so the models agree with flat timing within 2.5 ps at
1 GHz and 2.4 ps at 900 MHz (M3). One procedure now loads the flat bank for
flat timing, the model comparison and the hand-off's model constraints, with
figures and files unchanged, and the model comparison covers the TT models too.

2 Figures
=========

The table gives the main figures of the 1 GHz grade in the release pass
(Rowan-DM runs, record "R47 to R51 Release 1.1").

=======================================  ==================  =======================  ==========
Figure                                   Limit               1 GHz grade              Run
=======================================  ==================  =======================  ==========
Verdict at the release bars              SIGNOFF PASS        hub PASS; cluster, top   R47 to R51
                                                             and revision B fail
                                                             the late run only
Throughput, sustained, k = 245           16 levels/cycle     16.0                     R49
Setup slack at SS, cluster, hub, top     >= 0                +28.6, +89.0, +51.8 ps   R47 to R49
Engine loop at SS, revision B            >= 0                +20.1 ps                 R50
Hold slack, worst corner and mode        >= 0                +10.0 ps (top)           R49
Flat setup and hold across the bank      >= 0                +14.3 ps, +11.2 ps       C9
Clock insertion and skew, flat, SS       595 ps, 100 ps      378.9 ps, 40.5 ps        C9
SLVT share, cluster, hub, top            <= 25%              13.18%, 0%, 0%           C9
Static IR drop, cluster, hub, top        1%, 1%, 2%          0.94%, 0.65%, 1.37%      R47 to R49
Power at TT in the workload              .                   154.3 mW (B 154.5 mW)    R49, R51
Mutants, hub, own bench                  26/30, 14/20        28/30, 19/20             R48
ECO cells added or moved                 <= 2% (677)         80 added, 0 moved        R50
Models against flat, every port          3 ps                2.5 ps at most           M4
900 MHz layouts and views against 1.0    identical           51 of 51 files           V1
=======================================  ==================  =======================  ==========

3 Known limits
==============

- The bench's late run fails at 1,000 ps on its own sequencing check:
  its sign holds are armed one beat after the input has passed them,
  because the frames it holds were chosen for the 900 MHz ratio of clk to
  reg_clk. With it fail the bench and gatesim checks of the cluster and the
  top, and their coverage and mutant draws, which need every run to pass. A
  copy of the bench with the holds one group later passed at 1,000 ps, but
  the bench was held unchanged for the grade and the RTL is frozen, so the
  grade stays open until the bench's late run is moved. Release 1.1.1
  fixes the run (Rowan-DM release 1.1.1).
- The memories' views are typical only, so power, IR drop and the memories'
  own delays are estimates. The grade's least memory setup margin is
  233.3 ps at SS.
- Sign-off's DRC deck checks a drawn share of each die's 10 um windows.
- The limits of release 1.0 apply to the 900 MHz grade unchanged.
