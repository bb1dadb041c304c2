===========================================================
R104 to R125 Read word, schedule position and the SLVT cap
===========================================================

Three defects were repaired in release 1.2 before its sign-off. The
sequencer sent the schedule to entry LAST + 1 when LAST was raised while a
descriptor waited, the payload buffer used the 64x21 macro's read data long
after its read, and the 900 MHz targets check read the SLVT share at
placement. These runs lay out both grades anew on the repaired RTL and flow,
redo the revision-B ECO and metal revision 1 on the result, and write every
configuration's figures to runs/signoff.csv again.

1 Causes and repairs
====================

dm_sequencer stored the position as seq_position + 1 at every issue and
wrapped it only when it was next read, against the LAST of that moment. A
frame on entry LAST left the register at LAST + 1, so a LAST raised before the
next issue sent the waiting descriptor to entry LAST + 1. The LAST that each
descriptor is formed with now travels with it, and the position goes to 0 at
the issue of a frame on that entry (commit cbb2413).

dm_payload_buffer offered rd_out to its engine until the engine took it,
while writes and idle cycles went on at the same port. The kit's model of
fakeram7_64x21 loads rd_out at every enabled cycle and makes it unknown while
idle, and the project's models held it, so every simulation passed. The
project's three models now make the read data unknown after any cycle other
than a read. The buffer offers the word for the cycle after its read alone,
moves the read pointer when the engine takes it, reads a word that the engine
left again, and issues a read only after a cycle in which the engine was ready
(commit 64adfa2). The composition table and the corner turn already take
their data in the cycle after the read.

The repair after the tree and on global routes can free SLVT, and it only
printed a line when the share ended over the cap, while the 900 MHz targets
check read the share from placement. Every layout stage now ends with the
share against the level's cap and fails above it, and the targets check reads
the final layouts at both grades (commits abe94bb, 6d1c935).

2 Tests before and after
========================

The following table gives each new test on the RTL before and after the
repairs. The bank bench holds the schedule case in its registers run, with
LAST raised from 0 to 6 while the input is held and a descriptor waits, alone
and after a STEP or a SCHED[0] write (commit f3bacc4).

==============================  ===========================================  =====================
Test                            Before                                       After
==============================  ===========================================  =====================
Registers run, LAST raised      ``frame 1452 beat 0: syn_subcarrier 1,       passes, base and B,
                                expected 0 from SCHED[0]``, base and B, at   all four periods
                                0.8, 1.0, 1.111 and 1.25 ns
Bank bench, stricter models     0 of 12 runs pass (``frame 0 beat 5 lane 1:  12 of 12, 16 levels
                                expected level -32 ... seen -53`` and so     per cycle
                                on)
Stage SLVT cap                  no such check                                ``6_final: SLVT share
                                                                             49.40 % is over the
                                                                             cap of 25 %`` on the
                                                                             bad input
==============================  ===========================================  =====================

Each of the three raises fails on its own on the old sequencer, with
``syn_subcarrier 1, expected 0`` after the STEP write and ``expected 7`` after
the SCHED[0] write. ``make slvt-bad-input`` swaps 16,226 of the routed
cluster's 32,453 LVT logic cells to SLVT and passes only because the final
stage's report then fails. Its first try stopped on a dont_touch spare
(ODB-0368), and the case reported the other cause, as it must.

3 A first layout on a derived outline
=====================================

The first repair of the payload buffer held the word in a 21-bit register
an engine, behind a mux on rd_out. Both grades were laid out on it from an
empty build, with the cluster's core derived from the netlist as before.
The added 88 flops grew the core from 84.024 x 93.150 um to 84.024 x
93.960 um, and the cluster's sign-off run (R104) failed its die area goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 8284 (at most 8215)

The outline is frozen with the RTL, so the core was given at its frozen size.
The floorplan of that netlist then started at 54.503%, over the floorplan
check's 54% within 0.5, and a registered output without the mux started at
54.91%, since synthesis moved the rest of the cluster by more than the mux
saved. The buffer was therefore changed to offer the word for one cycle and
read it again when the engine leaves it (section 1), which needs one flop an
engine in place of 22. The cluster then starts at 54.16% on the frozen core.
R104 and R105 (the hub, which passed) are not part of the record. The
layouts of sections 4 and 5 are those of commit 64adfa2.

4 Sign-off runs
===============

Each configuration ran with ``--record`` at the normal bars, since a
recording run cannot be a release run. The partitions' runs are whole. The
tops' runs are every check but DRC (``--only`` with the other 33 checks),
because DRC gives no recorded figure and takes most of a top's run. D4 ran
it on its own (section 5). Each top followed its partitions' whole runs in the
same build, so the levels check and the bank's power and drop are judged as
in a release. The runs used 12 cores.

=====  ========================  =======  ========  =======  =====  ==============
Run    Configuration             Seconds  Setup ps  Hold ps  IR     Verdict
=====  ========================  =======  ========  =======  =====  ==============
R106   dm_cluster                458      +7.3      +10.9    0.85%  PASS
R107   dm_hub                    289      +134.7    +7.5     0.58%  PASS
R108   rowan_dm                  471      +201.6    +11.3    1.88%  PARTIAL, no DRC
R109   dm_cluster_revb           452      +5.2      +10.9    0.85%  PASS
R110   rowan_dm_revb             499      +201.6    +11.3    1.88%  PARTIAL, no DRC
R111   dm_hub_round              299      +69.5     +7.7     0.58%  PASS
R112   rowan_dm_round            500      +201.6    +11.3    1.88%  PARTIAL, no DRC
R113   rowan_dm_revb_round       451      +201.6    +11.3    1.88%  PARTIAL, no DRC
R114   dm_cluster_1ghz           358      +25.9     +8.8     0.94%  PASS
R115   dm_hub_1ghz               241      +81.9     +11.1    0.65%  PASS
R116   rowan_dm_1ghz             448      +52.0     +12.0    1.36%  PARTIAL, no DRC
R117   dm_cluster_1ghz_revb      406      -0.4      +8.9     0.94%  FAIL, slack
R118   dm_cluster_1ghz_revb      478      +24.4     +9.0     0.94%  PASS
R119   rowan_dm_1ghz_revb        492      +52.0     +12.0    1.36%  PARTIAL, no DRC
R120   dm_hub_1ghz_round         276      +17.6     +11.1    0.65%  PASS
R121   rowan_dm_1ghz_round       578      +52.0     +12.0    1.36%  PARTIAL, no DRC
R122   rowan_dm_1ghz_revb_round  503      +52.0     +12.0    1.36%  PARTIAL, no DRC
R123   dm_cluster_revb           386      +7.2      +10.9    0.85%  PASS
R124   rowan_dm_revb             491      +201.6    +11.3    1.88%  PARTIAL, no DRC
R125   rowan_dm_revb_round       550      +201.6    +11.3    1.88%  PARTIAL, no DRC
=====  ========================  =======  ========  =======  =====  ==============

R117 failed on one endpoint::

    fail setup/func/SS: -0.000409 ns (at least 0), g_engine[1].u_engine.u_bit_fifo.read_pointer[0]$_SDFFE_PP0P_/QN
    to g_engine[1].u_engine.code[7]$_DFFE_PP_/D; 1 of 4409 endpoints miss, by 0.000409 ns in all

The revision-B ECO's inverter on window[7] (INVx2) drove 36 loads (23.8 fF)
with a 109 ps slew, which cost 62 ps in the inverter and 62 ps in the
AO332 after it. The ECO now takes INVx4 on a payload net of more than 16
loads (commit 06f8fcf), which raised the flow's setup of the 1 GHz revision
B from -6.5 ps to +19.0 ps with 80 cells added and none moved, as before.
R118 to R122 are the 1 GHz runs from revision B on, and R123 to R125
repeat the 900 MHz revision-B runs, whose R109, R110 and R113 had passed
with INVx2. R109, R110 and R113 are not part of the record.

The cluster's worst path at 900 MHz is now the cfg_req input to the
cfg_wdata_q capture registers (+7.3 ps), whose input buffer drives 37 loads
and whose hold repair added three buffers. The engine loop has +33.5 ps
there (flow, 6_final.summary.rpt), against a cluster setup of +35.5 ps in
R96, where the loop was the worst path.

The table gives the recorded figures of the repaired levels before and after.
The hub's figures are those of R97, except its power, which follows the
bank bench's activity (45.780 to 45.783 mW).

==============================  =============  =============  =============  =============
Figure                          dm_cluster     dm_cluster     rowan_dm       rowan_dm
                                R96            R106           R98            R108
==============================  =============  =============  =============  =============
Setup slack at SS               +35.5 ps       +7.3 ps        +111.3 ps      +201.6 ps
Hold slack, worst               +10.3 ps       +10.9 ps       +14.0 ps       +11.3 ps
Cells of the synthesis          29,978         30,127         8,324          8,330
Cell area                       4,280.6 um2    4,164.2 um2    1,598.1 um2    1,417.2 um2
Wire length                     135,086 um     130,926 um     170,918 um     166,851 um
Power                           22.83 mW       22.76 mW       140.2 mW       139.7 mW
==============================  =============  =============  =============  =============

The top has 11,017 cells. Built with the same RTL and flow on the first
repair's cluster views (section 3), it had 13,171, so the difference comes
from the cluster's views, and its repair on global routes removed 449
buffers (5_route.log, RSZ-0059). Which arcs of the views caused it was not
traced.

.. image:: images/rowan_dm_r108.png
   :alt: Routed 900 MHz top of R108: four clusters and the hub in a row, top logic in the south strip

.. image:: images/dm_cluster_r106.png
   :alt: Routed 900 MHz cluster of R106: four engine quadrants, payload buffers at the west and east edges, composition table at the south edge

5 Own checks, hand-off and comparisons
======================================

``make checks`` passed all five checks at both grades. The table gives the
figures.

==============================  ===================  ===================
Figure                          900 MHz (C17)        1 GHz (C18)
==============================  ===================  ===================
Scan chains                     56, 78 to 307 flops  56, 78 to 307 flops
Flat setup at SS                +31.4 ps             +19.9 ps
Flat hold at SS, FF             +33.9, +11.8 ps      +24.3, +8.8 ps
clk insertion, SS, TT, FF       380.4, 290.2,        398.0, 306.0,
                                241.9 ps             252.5 ps
clk skew, SS, TT, FF            38.6, 25.2, 20.3 ps  41.3, 30.7, 23.1 ps
SLVT, cluster, final            0.00%                14.04%
Utilization at the floorplan    54.16%, 52.16%       54.16%, 52.16%
Outline, channels               2.999:1, 11.02 um    2.999:1, 11.02 um
==============================  ===================  ===================

The flat setup at 900 MHz is above the cluster's own +7.3 ps, because the
cluster's worst path starts at its cfg_req pin, whose budget in the
cluster's constraints is tighter than the top's real arrival.

``make reset-capture`` (C19) timed each reset at SS from its pin, through the
capture flop's reset-to-output arc, to the setup of the flop after it. The
interface document, sections 6.1 and 6.2, counts the edges of a reset from
these times with some margin.

==========  ========================  ========  ========
Port        Synchronizer              900 MHz   1 GHz
==========  ========================  ========  ========
rst_n       u_core_reset_sync         238.4 ps  253.2 ps
rst_n       u_reg_core_reset_sync     347.0 ps  363.4 ps
reg_rst_n   u_core_reg_reset_sync     198.8 ps  218.5 ps
reg_rst_n   u_reg_reset_sync          436.3 ps  435.4 ps
==========  ========================  ========  ========

``make handoff`` wrote the views of A, B, A1 and B1 at both grades, after
revision B's ECO of 06f8fcf. ``make compare-models`` passed all twenty runs
at each grade: every port of every product lay within 3 ps of flat timing,
at most 2.3 ps at 900 MHz (M12, reg_rdata[7], setup, SS) and 2.4 ps at
1 GHz (M13, reg_rdata[27], setup, SS). ``make compare-masks`` found the 30
layers below M1 of the A1 hub, the A1 top and the B1 top without an XOR
shape against their bases at both grades (V7, V8)::

    a1_dm_hub: MASKS PASS dm_hub: 30 front-end layers without XOR shapes
    a1_rowan_dm: MASKS PASS rowan_dm: 30 front-end layers without XOR shapes
    b1_rowan_dm: MASKS PASS rowan_dm: 30 front-end layers without XOR shapes

CI (``bash .ci/run`` with an empty HOME) passed 13 of 13 steps on a fresh
clone of 06f8fcf, on a machine shared with these runs.

D4 ran sign-off's DRC alone (``--only drc``, own output folder, 12 cores) on
the eight tops of R108 to R125, since their recording runs left it out.
Every run passed, on the deck's drawn 167 of the top's 833 windows, in 537
to 621 s a top::

    PASS  drc          3 of 3 items passed, 619 s
            note: the deck ran on 167 of the die's 833 windows; --seed draws others
            note: 119661 markers lie in 15 rules that stock blocks break too, and are not judged

The unjudged markers number 119,661 to 119,821 at 900 MHz (15 rules) and
151,766 to 152,003 at 1 GHz (16 rules).

6 Not run
=========

- These runs are not a release pass. The release bars and the release sums
  were not run. The bench at four periods ran in CI, and ``make
  mask-bad-input`` passed its three cases on the new hub.
- The tops' recording runs left out DRC, which D4 then ran on its own. The
  other 666 windows of each top were not checked.
- The bench raises LAST only from 0, while the input is held and
  FRAMES_ISSUED has stopped. A raise while frames flow, or from a LAST above
  0, is not tested.
- A probe of the payload buffer (a print of each word left untaken, in a
  scratch copy and not committed) counted 5 to 10,623 second reads a run in
  the bank bench's twelve runs, so the retry is exercised. No run checks
  the number of reads that it costs, and power comes from the workload run.
- The figures of the integration notes' power and memory-path tables stay
  those of release 1.1.1, which they name.

