=====================
Rowan-DM release 1.2
=====================

Release 1.2 puts spare cells into the base of every level and adds metal
revision 1: products A1 and B1 round the levels where A and B truncate them,
and read ID 0x524D0101. They are made from A and B by changes in metal only.
The release also repairs two faults of the RTL and one check of the flow:
the schedule position after a raised LAST, the payload buffer's read word,
and the SLVT share at 900 MHz. It was built at commit 8c02250 by ``make
release THREADS=8 STAGE_THREADS=8 SIGNOFF_THREADS=14`` on a fresh clone
with an empty build folder. The tag v1.2 is on the commit that adds this
note. The commits after 8c02250 change only documents, run records and the
release sums. The one command built both grades from the RTL, signed off
the sixteen configurations of the four products at the release bars, and
ran each grade's own checks, ECO proofs, mask comparison, hand-off and
model comparison. It also ran the bench at four clk periods and the mask
check's bad inputs, and wrote the sums of the layouts and views.

Both grades are signed off. All sixteen configurations gave SIGNOFF PASS at
the release bars (section 3), every own check, ECO proof and comparison
passed, and runs/release_1_2.sha256 holds the sums of the 220 layouts and
views. The layouts are byte for byte those on which runs R106 to R125
recorded their figures. The pass took 2 h 33 min 38 s (Rowan-DM runs,
record "R126 to R141 Release 1.2").

1 Products
==========

Each grade delivers four products on one base layout. The table gives them.

=======  ==========  ===========  ==========  ============================================
Product  Revision    Levels       ID          Layout
=======  ==========  ===========  ==========  ============================================
A        base        truncated    0x524D0100  the base layout
B        revision B  truncated    0x524D0100  A with the cluster's ECO of 80 inverters
A1       base        rounded      0x524D0101  A with the metal ECO of the hub and the top
B1       revision B  rounded      0x524D0101  B with the same metal ECO
=======  ==========  ===========  ==========  ============================================

A1 and B1 share every layer below M1 with A and B. Their ECO takes 225
spare cells of the hub's mapper field and two of the top's, and changes,
adds or moves no other cell (Rowan-DM specification, section 9; Rowan-DM
integration notes, section 9). The hand-off of each product, in
build/handoff/{base,revb,round,revb_round} and the same under build/1ghz,
holds the files of release 1.0.

2 Changes
=========

The table lists what changed since release 1.1.1.

================================  ==========================================================
Item                              Change
================================  ==========================================================
Spare cells                       in the base of every level: 341 cells in the cluster,
                                  784 in the hub and 242 in the top, inputs tied, fixed
Metal revision 1                  products A1 and B1: levels rounded, ID 0x524D0101, made
                                  on the hub's and the top's spares in metal only
dm_sequencer                      LAST travels with each descriptor, and the schedule
                                  position returns to 0 at the issue of a frame on entry
                                  LAST (Rowan-DM interface and behaviour, section 4.2)
dm_payload_buffer                 the 64x21 memory's read word is offered only in the cycle
                                  after its read, and read again if the engine leaves it
Memory models                     read data defined only in the cycle after a read
Cluster outline                   given at its frozen core of 84.024 x 93.150 um
Top inputs                        each input's first buffer at its pin, kept from repair
Revision-B ECO                    INVx4 on a payload net of more than 16 loads, else INVx2
SLVT cap                          judged at the end of every layout stage, and read from
                                  the final layouts at both grades
Testbench                         registers run raises SCHED_LEN while a descriptor waits;
                                  rounding runs of A1 and B1 in their own bench
Interface document                reset allowances, in-flight answers at a core reset,
                                  request taking, start-up bound and register timing
New targets                       ``round``, ``bench-round``, ``compare-masks``,
                                  ``mask-bad-input``, ``level-paths``,
                                  ``slvt-bad-input``, ``reset-capture``
``make release``                  sixteen configurations, four products' hand-off, release
                                  sums of both grades; ``SIGNOFF_THREADS`` for sign-off
CI                                the bank's bench beside the other steps
signoff/pending                   empty
================================  ==========================================================

3 Figures
=========

The table gives the run in which each configuration gave SIGNOFF PASS.

=========================  ==============================  ==============================
Level                      900 MHz                         1 GHz
=========================  ==============================  ==============================
cluster                    dm_cluster (R134)               dm_cluster_1ghz (R126)
hub                        dm_hub (R135)                   dm_hub_1ghz (R127)
top, A                     rowan_dm (R136)                 rowan_dm_1ghz (R128)
cluster, revision B        dm_cluster_revb (R137)          dm_cluster_1ghz_revb (R129)
top, B                     rowan_dm_revb (R138)            rowan_dm_1ghz_revb (R130)
hub, metal revision 1      dm_hub_round (R139)             dm_hub_1ghz_round (R131)
top, A1                    rowan_dm_round (R140)           rowan_dm_1ghz_round (R132)
top, B1                    rowan_dm_revb_round (R141)      rowan_dm_1ghz_revb_round (R133)
=========================  ==============================  ==============================

The own checks ran as C20 at 1 GHz and C21 at 900 MHz, the mask
comparisons as V9 and V10, the model comparisons as M14 and M15, and the
bench at four periods as B13. The table gives the main figures of both
grades in the release pass.

=======================================  ==================  ===================  ===================
Figure                                   Limit               1 GHz                900 MHz
=======================================  ==================  ===================  ===================
Verdict at the release bars              SIGNOFF PASS        PASS, 8 of 8         PASS, 8 of 8
                                                             (R126 to R133)       (R134 to R141)
Throughput, sustained, k = 245           16 levels/cycle     16.0                 16.0
Setup slack at SS, cluster, hub, top     >= 0                +25.9, +81.9,        +7.3, +134.7,
                                                             +52.0 ps             +201.6 ps
Setup slack at SS, cluster, revision B   >= 0                +24.4 ps             +7.2 ps
Setup slack at SS, hub, A1               >= 0                +17.6 ps             +69.5 ps
Hold slack, worst corner and mode        >= 0                +8.8 ps (cluster)    +7.5 ps (hub)
Flat setup and hold across the bank      >= 0                +19.9, +8.8 ps       +31.4, +11.8 ps
Clock insertion and skew, flat, SS       595 ps, 100 ps      398.0, 41.3 ps       380.4, 38.6 ps
SLVT share, cluster, hub, top, final     <= 25%              14.04%, 0%, 0%       0%, 0%, 0%
Static IR drop, cluster, hub, top        1%, 1%, 2%          0.94, 0.65, 1.36%    0.85, 0.58, 1.88%
Power at TT in the workload, A           .                   155.0 mW             139.7 mW
Coverage, bank, lines and branches       >= 90%              99.8%, 99.7%         99.8%, 99.7%
Mutants, bank's draw                     26/30, 14/20        30/30, 19/20         30/30, 19/20
Mutants, cluster's draw, both revisions  26/30, 14/20        26/30, 20/20         26/30, 20/20
Mutants, hub's draw, own bench           26/30, 14/20        28/30, 19/20         28/30, 19/20
Revision-B ECO, cluster                  <= 2% added or      80 added, 0 moved    80 added, 0 moved
                                         moved
Metal ECO of A1 and B1                   no cell changed     none changed         none changed
Layers below M1, A1 and B1 on base       identical           identical (V9)       identical (V10)
Models against flat, every port          3 ps                2.4 ps at most       2.3 ps at most
Bench at four clk periods                every run passes    128 of 128 (B13)     same runs
=======================================  ==================  ===================  ===================

The 900 MHz cluster's worst path is the cfg_req input to its capture
registers, whose budget in the cluster's constraints is tighter than the
top's real arrival; flat timing across the bank gives +31.4 ps. The engine
loop has +33.5 ps in the flow's report of the same layout.

4 Known limits
==============

- The memories' views are typical only, so power, IR drop and the memories'
  own delays are estimates. Power activity comes from simulation without
  cell delays, so glitch power is left out.
- Sign-off's DRC deck checks a drawn share of each die's 10 um windows.
- The cell count is over plan (about 145,000 against 117,000).
- Sign-off's rtl check rests some compare points of the engines' code
  registers on random cycles, as it states. The routed netlists are proved
  equal to their synthesis.
- The bench raises LAST only from 0, while the input is held and
  FRAMES_ISSUED has stopped.
