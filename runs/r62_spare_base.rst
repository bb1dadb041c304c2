======================================================
E2 and R62 to R83 Spare base and metal revision 1
======================================================

Release 1.2 adds spare cells to the base of every level and makes the first
metal-only change on that base: the levels are rounded instead of truncated,
and the ID reads 0x524D0101. This record gives the spare base, the rounding
patch and its bench (B9), ten trials of the ECO on the candidate spare base
(E2), the sign-off of the spare base in both grades and revisions (R62 to
R67, R70 to R73, R76, R77), the sign-off of metal revision 1 (R68, R69, R74,
R75, R78 to R83), the own checks (C12, C13), the mask comparison (V3) and the
model comparison (M8, M9). The layouts, configurations and scripts of these
runs are those of commit ab0a35f, apart from the floorplan check's chain
walk, corrected in e6632b9, and R80 to R83, which ran on the metal ECO of
commit 9ad1129 (section 3). Release 1.2 itself was not run.

1 Spare base
============

Spare groups are placed after the routability-driven global placement, on a
regular grid over each field, each in the nearest free run of sites, fixed
and held from repair. Gate inputs are tied to a tie cell of the group and
outputs left open. Each spare flop has D tied, sits on clk and is stitched
into a chain, so that the tree builder gives it a leaf of its region. The
following table gives the fields as the floorplan check reported them on the
900 MHz placed layouts (3_place). The 1 GHz grade has the same groups, at
1.03%, 4.39% and 2.37% of its placed cells.

==========  =======  ====  ======  ===========  ======  ======================
Level       Field    Grid  Groups  Group        Cells   Share of placed cells
==========  =======  ====  ======  ===========  ======  ======================
dm_cluster  even     6x6   31      plain        341     1.08% of 31,631
dm_hub      even     7x6   32      plain        352     1.97% of 17,848
dm_hub      mapper   4x6   24      logic        432     2.42% of 17,848
rowan_dm    strip    8x2   16      plain        176     1.73% of 10,167
rowan_dm    regport  3x2   6       plain        66      0.65% of 10,167
==========  =======  ====  ======  ===========  ======  ======================

Grid points over a memory are dropped (5 of the cluster's 36, 10 of the
hub's 42). The plain group holds INVx2, BUFx2, NAND2xp5, NOR2xp33, XOR2xp5,
XNOR2xp5, HAxp5, AOI22xp5, OAI22xp5, SDFHx1 and a TIELOx1. The hub's logic
group holds INVx3 (3), BUFx4 (2), NAND2x1 (3), NOR2x1 (3), XOR2x2 (2),
XNOR2x2 (2), AOI22x1, OAI22x1 and a TIELOx1, sized in section 3. Starting
utilization stays that of the function netlist (54.05% and 52.16% at the
floorplan, C12). Spare flops per chain: cluster 31 in chains 0, 2, 3, 4, 6
and 7, hub 32 in chains 1, 3, 6, 10, 11, 13 and 15, top 22 in chains 48, 49,
51 and 54. Every chain stays under 400 flops (cluster 267 to 268, hub 306
to 307, top 78 to 307).

The floorplan check failed once on the spare base for a reason of its own:
repair had put a CKINVDCx20 on a data net of cluster chain 6, and the walk,
which followed BUF and INV cells only, stopped at the chain's 126th flop.
The scan shift through every chain passed on the same layout (C12). The walk
now follows CKBUF and CKINV cells too (e6632b9). Its failing case for the
spares (tests/cases/spare_loose.tcl) gives ``FAIL spares ...
{spare_even_05_sdfhx1_10 not fixed} {spare_mapper_03_xor2x2_12/B not tied}``.

2 Rounding patch and its bench (B9)
===================================

eco/rounding.patch changes the mapper's magnitude to
min(127, ((2a + 1) * g + 4) >> 3) and the ID to 0x524D0101, with the
model's rule, the bench's expected ID, the hub bench's own rule and its
rounding run, the model check's hand values and the unit bench's ID.
tests/cases/rounding.svh adds the bank bench's ``rounding`` run (gains 252
to 255, 4, 204, 3, 131, then 0, 255, 12, 1, 5, 100, 7, 205, every frame
with all four amplitudes) and ``gain_sweep`` (all 256 gains, eight at a
time), each with a tally that fails when an amplitude and sign never reaches
the output. On the base RTL with the patched bench both runs fail:

    FAIL frame 0 beat 0 lane 1: expected level 95 (amplitude 1, sign 0, gain 252), seen 94
    FAIL frame 1 beat 0 lane 3: expected level 1 (amplitude 3, sign 0, gain 1), seen 0

``make bench-round`` (B9) ran the benches of A1 and B1: the bank bench's
twelve runs on A1 and on B1 (16 of 16 items each), the hub bench's nine runs
on A1 (12 of 12 items), and the two rounding runs on each copy at 1,111 ps,
all passed, in 2 min 45 s beside other runs.

3 Trial ECO on the candidate base (E2)
======================================

DR-21 was read first: level_table[0][5] and its lane inputs exist in both
grades' hub netlists, because the synthesis keeps constant registers. Its D
was AND2(Q, ~load), so the patch builds its load-and-hold select, and no
spare flop is needed.

The gate list is designed against the base netlist's own nets, found by
function (scripts/eco_nets.py), and proved on that netlist by simulation
with every gain on every subcarrier, load high and low (scripts/rounding_patch.py).
A wrong r2 (tests/cases/rounding_wrong_r2.txt) fails 270 checks. The ECO
then wires each gate to the nearest unused spare of its master, routes the
touched nets incrementally and stops if any cell changed. The trials below
were read at the flow's SS estimate after routing. The cause named is the
worst path of that trial.

=====  ===============================================  =====  ========  ========  =========================================
Trial  Change                                           Gates  900 MHz   1 GHz     Worst path
=====  ===============================================  =====  ========  ========  =========================================
T1     plain groups, r' from m = 127                    170    -224.0    .         r' on 13 loads of a NAND2xp5 (119 ps)
T2     mapper field at drive 1, fanout 4 at most        192    -75.6     .         ~g2 net at 20 loads on the product path
T3     r' held by the gain, gain and load isolated      218    -59.0     -128.3    an FAx1 output of m1 loaded (257 ps)
T4     base nets loaded twice behind a BUFx4            240    +22.3     -39.5     base borrow ripple, then NOR2 and INV
T5     borrow as an OR tree from m                      295    +29.9     -38.6     buffer tree on m
T6     isolating buffer drives 8                        283    +29.0     -31.9     OR tree with polarity inverters
T7     r' at the trees' low bits, table nets direct     202    +35.5     -28.1     FAx1 output of m1 loaded again
T8     adder outputs behind a buffer                    205    +39.6     -19.7     polarity inverters in a borrow tree
T9     high bits designed first                         199    +25.3     -29.9     NOR2 and NAND2 at fanout 4
T10    balanced trees for amplitudes 2 and 3            225    +37.6     -8.1      m of amplitude 3 at 7 loads
T11    fanout 3 at most                                 267    +55.4     -14.3     more loads on m
T12    spares chosen again, every neighbour known       225    .         -9.2      longer wires at m
T13    fanout 3 on gates fed by patch gates             246    +39.0     -2.8      m of amplitude 3 at 7 loads
T14    T13, table nets of drive 1 behind a BUFx4        259    +54.0     -15.1     buffer on the path
T15    T10, dead base loads of m to a spare tie         225    +56.4     +5.2      positive entry of amplitude 2
=====  ===============================================  =====  ========  ========  =========================================

Two causes ran through the trials. The weakest spares were too slow on the
level table's path, and every load that the patch put on a late base net
slowed that net's own driver. The hold of r' at m = 127 happens exactly when
g >= 204 (amplitude 2) or g >= 146 (amplitude 3), so it is formed from the
gain, off the path from m. The negative entry is m XOR (r' OR any lower bit
of m), which is the per-bit select between -m and ~m, formed from m by a
tree in place of the base's ripple borrow. m of amplitudes 2 and 3 settles
all at once with the clamp, so their trees are balanced, while r' joins the
low bits of amplitude 1, whose m settles from bit 0 up. T10 was kept. Sign-off's
slack check on the 1 GHz trial (--only slack,electrical,frozen) gave +7.8 ps
setup and +11.2 ps hold, with the frozen check passing, so the spare base
was frozen with the T10 field. T11 was worse at 1 GHz and was undone.

The 1 GHz top of A1 (R75) then failed sign-off on the hub's timing view:
its minimum period is 1,008.1 ps, since the view is written from the flow's
own extraction, which gives the T10 hub -8.1 ps where sign-off's gave
+7.8 ps (section 5). Three more trials were made on the frozen base and
timed by the flow alone. Choosing the spares again with every neighbour
known (T12) gave -11.2 ps with two passes and -9.2 ps with one. Allowing
only three loads on gates fed by other patch gates (T13, 246 gates, the
most that the field's 72 NOR2x1 allow) gave +39.0 ps at 900 MHz and -2.8 ps
at 1 GHz. T13 with a buffer behind every table net driven at drive 1 (T14,
259 gates) gave +54.0 ps and -15.1 ps. None closed the 1 GHz view.

The cause then found was the base's own logic past m. Once the patch
stands, the base's borrow chains and old selects of the table feed nothing,
but their inputs still loaded m: the worst path's m net drove seven loads
at a slew of 153 ps. T15 moves each input pin of those dead cells on the
table's nets to the nearest spare tie cell (50 pins at 1 GHz, 53 at
900 MHz), so m drives only the patch. It takes no spare and changes no
cell, and the proof covers it. The hub came to +56.4 ps at 900 MHz and
+5.2 ps at 1 GHz in the flow's timing, and its 1 GHz view's minimum period
to 994.8 ps. T15 is the metal ECO of commit 9ad1129, and R80 to R83 signed
it off (section 5).

The level table's worst path before and after the ECO, read by
``make level-paths`` (the flow's extraction), is given in the following
table by entry, for T10 and for T15.

=====  ========  ========  ========  ========  ========  ========
Entry  900 base  900 T10   900 T15   1 GHz     1 GHz     1 GHz
                                     base      T10       T15
=====  ========  ========  ========  ========  ========  ========
0      +597.1    +393.9    +410.9    +533.3    +349.5    +357.8
1      +354.0    +110.1    +149.4    +267.1    +47.9     +53.3
2      +323.3    +80.1     +91.7     +254.0    -2.9      +5.2
3      +302.8    +62.5     +77.2     +265.4    +45.4     +56.4
4      +491.7    +399.5    +415.0    +442.4    +317.0    +321.5
5      +259.9    +110.7    +137.2    +174.9    +38.4     +49.9
6      +151.9    +37.6     +56.4     +95.5     -1.5      +9.4
7      +175.1    +40.4     +56.9     +114.1    -8.1      +12.5
=====  ========  ========  ========  ========  ========  ========

Hold at FF after the T15 ECO is +29.3 ps at 900 MHz and +27.9 ps at 1 GHz.

The ECO took 225 spares of the hub, all from the mapper field, and 2 of the
top, at both grades. The following table gives them by master.

=================  ========  ========  ===========
Master             Hub       Top       Field left
=================  ========  ========  ===========
INVx3              39        .         33 of 72
NAND2x1            48        .         24 of 72
NOR2x1             59        .         13 of 72
XOR2x2             26        .         22 of 48
XNOR2x2            25        .         23 of 48
AOI22x1            13        .         11 of 24
OAI22x1            12        .         12 of 24
BUFx4              3         .         45 of 48
INVx2              .         1         .
NAND2xp5           .         1         .
=================  ========  ========  ===========

As an example, the gates that form bit 6 of entry 6, -(m + r') of amplitude
2, at 900 MHz are these, from the gate list that make writes
(build/round/dm_hub/patch.json, inputs shortened), each with the signal it carries. The
level_table[6][6] flop's D pin moves from its old select to the first::

    OAI22x1  round_e6_d6               load, Q, ~load, round_a2_m6_b      D of level_table[6][6]
    XOR2x2   round_a2_m6_b             _15370_ round_a2_borrow6_b         ~(level 6 bit 6)
    NOR2x1   round_a2_borrow6_b        or0to3, or4to6                     ~(r'2 | |m2[5:0])
    NAND2x1  round_a2_or0to3of6        or0to1_b, or2to3_b                 |m2[3:0]
    NOR2x1   round_a2_or0to1of6_b      _15358_ _15360_                    ~(|m2[1:0])
    NOR2x1   round_a2_or2to3of6_b      _15362_ _15364_                    ~(|m2[3:2])
    NAND2x1  round_a2_or4to6of5        or4to5_b, round_r2_held_b          |m2[5:4] | r'2
    NOR2x1   round_r2_held             round_r2_b round_a2_saturates      r'2
    NOR2x1   round_a2_saturates        ~(g7 & g6), ~(g5 | g4 | g3 & g2)   g >= 204

Each hub gate stands 6.5 um on average (6.8 um at 1 GHz) from the centroid
of its neighbours, 37.3 um at most. The top's patch is read_data[0] OR
hit_id as NAND2(~read_data[0], ~hit_id), both from the regport field.

4 Sign-off of the spare base
============================

Every configuration of the spare base ran whole, with ``--record``, since
cell area, wire length and power move with the spares. The following table
sets the figures against release 1.1.1 (R52 to R61).

====================  =====  ============  =================  ===============  ======  ===============
Configuration         Run    Verdict       Setup ps (1.1.1)   Hold ps (1.1.1)  IR      Power mW (1.1.1)
====================  =====  ============  =================  ===============  ======  ===============
dm_cluster            R62    FAIL, record  +35.5 (+30.5)      +10.3 (+11.0)    0.85%   22.8 (22.6)
dm_cluster            R72    PASS          +35.5 (+30.5)      +10.3 (+11.0)    0.85%   22.8 (22.6)
dm_cluster_revb       R63    PASS          +35.4 (+30.5)      +10.2 (+10.7)    0.85%   22.9 (22.7)
dm_hub                R66    PASS          +134.7 (+125.5)    +7.5 (+8.4)      0.58%   45.8 (45.7)
rowan_dm              R70    FAIL, levels  +133.8 (+142.4)    +8.5 (+12.3)     1.88%   140.2 (139.3)
rowan_dm              R73    PASS          +133.8 (+142.4)    +8.5 (+12.3)     1.88%   140.2 (139.3)
rowan_dm_revb         R76    PASS          +133.8 (+142.4)    +8.5 (+12.3)     1.88%   140.4 (139.4)
dm_cluster_1ghz       R64    PASS          +28.9 (+28.6)      +11.2 (+12.7)    0.94%   25.1 (25.1)
dm_cluster_1ghz_revb  R65    PASS          +10.2 (+20.1)      +11.1 (+12.2)    0.94%   25.2 (25.1)
dm_hub_1ghz           R67    PASS          +81.9 (+89.0)      +11.1 (+10.8)    0.65%   50.7 (50.8)
rowan_dm_1ghz         R71    PASS          +79.9 (+51.8)      +12.2 (+10.0)    1.36%   154.5 (154.3)
rowan_dm_1ghz_revb    R77    PASS          +79.9 (+51.8)      +12.2 (+10.0)    1.36%   154.7 (154.5)
====================  =====  ============  =================  ===============  ======  ===============

The IR column is the static drop on VDD. Every run judged DRC on its drawn
windows with no marker, and the cluster's and hub's draws of the bench
(coverage and mutants) are those of release 1.1.1: 26 of 30 and 20 of 20
for the cluster, 28 of 30 and 19 of 20 for the hub by its own bench. R70
failed only the levels check, because the cluster's report was still that
of R62. R72 ran the cluster again with its figures recorded, and R73 the
top.

R62 failed only the record check, on cell area (4,280.6 against 4,096.1 um2)
and wire length, the spares' own growth, and those figures were recorded by
``--only placement,record`` and ``--only size,routing,record``. With the
spares in the engines' whitespace, the 1 GHz cluster closed at +28.9 ps
worst setup, its loop included, with 15.91% SLVT (R64, C13), and revision B
at +10.2 ps on a path into the loop's code register (R65, against +20.1 ps
in release 1.1.1), so no other spare pattern was needed. Both grades'
revision-B ECO added 80 inverters and moved no cell.

5 Sign-off of metal revision 1
==============================

Each configuration includes its level's locked limits for its grade and
freezes base_layers, pins, outline and clock tree against the spare base,
with no exception.

========================  ===  ===  ===========  ===============  =======  =====  =======  ========
Configuration             ECO  Run  Verdict      Setup ps (base)  Hold ps  IR     Changed  Rerouted
========================  ===  ===  ===========  ===============  =======  =====  =======  ========
dm_hub_round              T10  R68  PASS         +51.4 (+134.7)   +7.7     0.58%  0        352
rowan_dm_round            T10  R74  PASS         +133.8 (+133.8)  +8.5     1.88%  0        5
rowan_dm_revb_round       T10  R78  PASS         +133.8 (+133.8)  +8.5     1.88%  0        5
dm_hub_1ghz_round         T10  R69  PASS         +7.8 (+81.9)     +11.2    0.65%  0        345
rowan_dm_1ghz_round       T10  R75  FAIL, slack  +79.9 (+79.9)    +12.2    1.36%  0        5
rowan_dm_1ghz_revb_round  T10  R79  FAIL, slack  +79.9 (+79.9)    +12.2    1.36%  0        5
dm_hub_1ghz_round         T15  R80  PASS         +17.6 (+81.9)    +11.1    0.65%  0        346
rowan_dm_1ghz_round       T15  R81  PASS         +79.9 (+79.9)    +12.2    1.36%  0        5
rowan_dm_1ghz_revb_round  T15  R82  PASS         +79.9 (+79.9)    +12.2    1.36%  0        5
dm_hub_round              T15  R83  PASS         +69.5 (+134.7)   +7.7     0.58%  0        350
========================  ===  ===  ===========  ===============  =======  =====  =======  ========

Changed counts the cells that the frozen check found added, removed,
resized or moved, and Rerouted the nets whose routes it found changed. The
tops' setup is that of their own paths. R75 and R79 failed the same one item
of the slack check:

    fail min_period/func/SS: -0.008148 ns (at least 0), u_hub/clk; 1 of 1 endpoints miss

The hub's timing view, written by the layout flow from its own extraction,
gives a minimum period of 1,008.1 ps, where the hub's sign-off (R69), on
its own extraction, gave +7.8 ps. Every other check of both runs passed.
With T15 (section 3) the view's minimum period is 994.8 ps, and the 1 GHz
hub, A1 top and B1 top were signed off again (R80 to R82), with the 900 MHz
hub (R83). The 900 MHz tops of A1 and B1 were not run again on T15. Their
runs on T10 (R74, R78) passed, T15 changes only the hub's metal and its
views, whose minimum period falls, and the release will sign them off on
T15. The mask comparison was made again on the T15 layouts of both grades
(V4) and found no XOR shape, and the model comparison of A1 and B1 again
passed at 1 GHz and missed only scan_in[40] at 900 MHz.

The routed hub of A1 at 900 MHz (R68, T10) is shown below. Its spares stand
in the fields of section 1, and only metal and via routing differ from the
spare base.

.. image:: images/dm_hub_r68.png
   :alt: Routed hub of metal revision 1 at 900 MHz

The frozen check gave 0 cells added, removed, resized or moved at both
grades, with 352 nets rerouted in the 900 MHz hub and 345 in the 1 GHz hub.
Equivalence with the synthesis of the patched RTL and the rtl check passed.
The rtl check rests five compare points on random cycles, level_table[0][6],
[0][7], [1][7] and two more, which are constant in both rules. The hub's
mutant draws are 28 of 30 and 19 of 20 by its own bench, and its coverage
100% of lines and branches.

The mask comparison (V3, ``make compare-masks``) found no XOR shape on any
of the 30 front-end layer and purpose pairs that the kit's layer map gives
below M1, V0 included, for the A1 hub, the A1 top and the B1 top against
their bases, at both grades. Its failing case (``make mask-bad-input``)
moved spare_mapper_01_nand2x1_6 by one site and failed on 14 layers:

    MASKS FAIL dm_hub: XOR shapes on well 1/0 (1), well 1/251 (2), fin 2/0 (10), ...,
    V0 18/0 (17), SDT 88/0 (4), LVT 98/0 (1)

6 Own checks and models
=======================

The own checks passed at both grades on the spare base, as the following
table gives.

==========================  =====================  =====================
Check                       900 MHz (C12)          1 GHz (C13)
==========================  =====================  =====================
Scan shift, every chain     pass, 78 to 307 flops  pass, 78 to 307 flops
Four-state after reset      pass                   pass
Flat setup across the bank  +27.2 ps               +22.0 ps
Flat hold                   +10.4 ps               +11.6 ps
Insertion, SS               385.1 ps               374.3 ps
Skew, SS                    44.9 ps                19.3 ps
SLVT, cluster               0%                     15.91%
Utilization at floorplan    54.05%, 52.16%         54.05%, 52.16%
==========================  =====================  =====================

The hand-off was written for A, B, A1 and B1 at both grades. Its manifests
give the product's ID, the cluster's loop slack, revision B's 80 added
cells and, for A1 and B1, the 227 spares taken. The model comparison passed
every port within 3 ps at 1 GHz for all four products (M9). At 900 MHz it
failed one port in each of the four products (M8): scan_in[40], the hub's
scan_in[8], whose setup reads 3.1 to 3.2 ps apart between model and flat
timing at FF and TT in functional mode and at FF in shift mode, against the
3 ps bound. In release 1.1.1 the largest difference was 2.4 ps (M7, on
scan_in[52]). Timing the port alone at FF on both sides shows where the
3.2 ps lies: the port's own arrival is 6.17 ps flat and 9.50 ps on the
model, and every later arc is inside the model's setup value. The model
holds the port's net as one capacitance at the driving cell (12.90 fF),
where flat timing sees the routed net's resistance shield part of it. On
the spare base the top's repair placed the port's first buffer (rebuffer88)
86 um from the pin, against 56 um in release 1.1.1 (load_slew2858), so the
lumped net is longer and the difference grows. The hub's own path (input
buffer, two hold buffers, cfg_gain_q[48], about 9 um) lies inside the
model's setup value and adds nothing to the difference. A fix keeps a
buffer beside each input pin of the top through repair, which changes the
top's base layout, so it was not made in this pass, and the target is
listed as missed.

7 Not run, and open
===================

- Release 1.2 was not run: ``make release`` from an empty build with all
  sixteen configurations at the release bars, and runs/release_1_2.sha256,
  are still to come. The 900 MHz tops of A1 and B1 were signed off on the
  T10 hub (R74, R78), not yet on T15.
- The model comparison misses 3 ps at 900 MHz on scan_in[40] (section 6).
- The bench's rounding runs are an extra bench of the top and hub round
  configurations, because the bank bench holds twelve runs, the most a
  bench may hold, so they do not count at a release there. The hub's own
  bench carries its rounding run, and CI runs the rounding runs of A1 and B1.
- Documents that give figures of the release 1.1.1 layouts (register counts,
  chain lengths) were not updated to the spare base.
- DRC samples a share of windows, and no new draw was made on the spare
  base.
