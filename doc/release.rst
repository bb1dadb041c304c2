=====================
Rowan-DM release 1.0
=====================

Release 1.0 delivers the Rowan-DM distribution matcher bank in two revisions,
as one hard block in ASAP7 for 900 MHz at SS. It was built at commit 51aec3a,
tagged v1.0, by ``make release`` on a fresh clone with an empty build folder.
That one command rebuilt every level of both revisions to GDS, the revision-B
ECO, the project's own checks and the hand-off views, and ran sign-off at the
release bars, where nothing may stay open and an extra bench does not count.
Every level of both revisions gave SIGNOFF PASS: dm_cluster (R33), dm_hub
(R34), rowan_dm (R35), dm_cluster_revb (R36) and rowan_dm_revb (R37).

1 Contents
==========

The two revisions differ only in where each split's truncation remainder
goes. The table gives them.

=============  ============================================  ==================================
Revision       Truncation remainder                          Cluster layout
=============  ============================================  ==================================
base           the highest level with a nonzero count        as routed (R33)
B              the lowest level with a nonzero count         base plus an ECO of 80 inverters,
                                                             no cell moved (R36)
=============  ============================================  ==================================

The ECO of revision B adds 80 inverters to the routed cluster and moves no
cell, which is 0.25% of the cluster's cells against the limit of 2%. It passes
sign-off's frozen check and is proved equivalent to the revision-B synthesis
and to the patched RTL.

The RTL is frozen at commit 4d5b124. A change to it needs a reason from a
report, a review or a failing test, named in its commit message and its run
record. The outlines are frozen with the RTL, and the sign-off limits hold
them as die-area goals of 8,215 um2 for dm_cluster, 8,270 um2 for dm_hub and
80,024 um2 for the top (489.888 x 163.350 um), as derived in the Rowan-DM
floorplan, clocks and power, sections 1 and 5.

``make handoff`` writes the views of each revision to build/handoff/base and
build/handoff/revb, with a manifest of sizes, SHA-256 sums, the commit, the
cluster's loop slack and, for revision B, the ECO's added and moved cells.
The following table lists them. The Rowan-DM integration notes, section 1,
say how each is made and used.

==========================  ======================================================
View                        Files
==========================  ======================================================
layout                      rowan_dm.gds
abstract                    rowan_dm.lef (signal pins on M4 and M5, supply on M9)
timing models               rowan_dm_ss.lib, _tt.lib, _ff.lib, rowan_dm_shift_ss.lib,
                            _shift_ff.lib
model constraints           rowan_dm_ss.sdc, _tt.sdc, _ff.sdc, _shift_ss.sdc,
                            _shift_ff.sdc
netlists                    rowan_dm.v, dm_cluster.v, dm_hub.v
parasitics                  rowan_dm.spef, dm_cluster.spef, dm_hub.spef
bank constraints            rowan_dm.func.sdc, rowan_dm.shift.sdc
==========================  ======================================================

Each timing model has a constraints file that carries the port exceptions,
and the shift models time the scan ports.

2 Figures
=========

The table gives the main figures of the release pass, each with its run
(Rowan-DM runs, record "R30 to R37 Release bars and release 1.0").

=======================================  ==================  =======================  =====
Figure                                   Limit               Release 1.0              Run
=======================================  ==================  =======================  =====
Throughput, sustained, k = 245           16 levels/cycle     16.0                     R35
Engine loop at SS, base and revision B   >= 0                +30.5 ps, +30.5 ps       R33, R36
Setup slack at SS, hub and top           >= 0                +125.5 ps, +142.4 ps     R34, R35
Hold slack, worst corner and mode        >= 0                +8.4 ps (hub)            R34
Flat setup and hold across the bank      >= 0                +23.7 ps, +10.8 ps       C6
Clock insertion, flat, SS                <= 595 ps           391.1 ps                 C6
Clock skew, flat, SS                     <= 100 ps           53.6 ps                  C6
Static IR drop, cluster, hub, top        1%, 1%, 2%          0.85%, 0.58%, 1.88%      R33 to R35
Power at TT in the workload              .                   139.3 mW (B 139.4 mW)    R35, R37
Mutants, cluster, hub, bank              26/30, 14/20        26/30 20/20, 28/30       R33 to R35
                                                             19/20, 30/30 18/20
ECO cells added or moved                 <= 2% (646)         80 added, 0 moved        R36
Models against flat, every port          3 ps                2.3 ps at most           M2
=======================================  ==================  =======================  =====

The hub's own bench, which checks its port contract, is the hub's design
bench, with a full-rate workload for its power. It catches 28 of the hub's 30
mutants and 19 of 20 in control logic alone (B6, R34), which a release needs
because an extra bench does not count at the release bars.

The own checks (C6), the views against flat timing (C7) and the models
against flat timing (M2) passed on the release databases, and signoff/pending
was empty. The model comparison before the release (M1) had also kept every
port of both revisions within 3 ps. CI (``bash .ci/run``) passed all 10 steps
from an empty build at 51aec3a in 19 min 31 s.

3 Known limits
==============

- The memories' views are typical only, so power, IR drop and the memories'
  own delays are estimates. The IR runs load each memory with its Liberty
  power plus the requirements' memory power, 2.55 mW for each cluster memory
  and 8.47 mW for each corner-turn memory. A static drop only grows with
  every load current, so the measured drops bound those at the requirements'
  1.2 and 3.5 mW (Rowan-DM floorplan, clocks and power, section 7).
- Sign-off's DRC deck checks a drawn share of each die's 10 um windows (36
  of 90 for the cluster, 36 of 100 for the hub, 167 of 833 for the top).
  Further draws (runs D1 and D2) found no judged marker, and the other
  windows were not checked.
- The three mutants that survive the hub's draw (a corner-turn write enable
  stuck at 1 in two slices and a slot released at the fourth word) change
  nothing at the hub's ports (Rowan-DM testbench, sections 6 and 7).
- Sign-off's rtl check proves the next state of 1,959 of the cluster's
  2,119 registers against the RTL, and rests 160 compare points (the
  engines' code registers) on 64 random runs of 20,000 cycles. In the hub it
  proves 4,885 of 4,891 and rests six points of the mapper's level table on
  the same runs. The proofs of the routed netlists against the synthesized
  ones are complete.
- The bank holds about 145,000 cells against the 117,000 planned, because an
  engine is about 7,000 cells (Rowan-DM specification, section 3.1).
- Power activity comes from simulation without cell delays, so glitch power
  is left out. The TT models and their constraints were written but not
  compared with flat timing.
