=========================
Rowan-DM specification
=========================

Rowan-DM is one distribution matcher bank of a coherent transmit DSP. It is
built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) and shapes
16 amplitudes per cycle, 3.6 GBd, with sixteen constant-composition
arithmetic matchers. The behaviour at the ports and registers is given in the
interface document (Rowan-DM interface and behaviour). This document gives the
implementation: units, partitions, memories, clocks, floorplan, power and
test.

1 Data flow
===========

The data flow is FEC input, hub aligner, cluster payload buffers, engines, hub
corner turn, hub mapper and synthesis output. The bank is built in three
levels, shown in the following table.

=============  ==========================  ========================================  ==============
Level          Instances                   Units                                     Planned cells
=============  ==========================  ========================================  ==============
rowan_dm       top                         dm_regport, dm_config, dm_sequencer,      10,000 own
                                           reset synchronizers, link stages
dm_cluster     u_cluster0 to u_cluster3    4 dm_engine, 4 payload buffers,           22,000 each
                                           composition table, engine clock gates
dm_hub         u_hub                       dm_aligner, dm_corner_turn, dm_mapper     19,000
=============  ==========================  ========================================  ==============

ENGINES, the engines per cluster, is 4. Throughput is 4 x ENGINES amplitudes
per cycle.

2 Partition ports
=================

Every partition port except clk, rst and scan_en is registered at the
partition boundary, inputs by a flop right after the pin and outputs by a flop
right before it. rst is active high and synchronous, and comes from one
register at the top.

2.1 dm_cluster
--------------

The table lists the cluster's ports.

=============  =====  =====  ===============================================================
Port           Dir    Width  Function
=============  =====  =====  ===============================================================
clk            in     1      core clock
rst            in     1      synchronous reset
scan_en        in     1      scan shift enable
scan_in        in     8      scan chain inputs
scan_out       out    8      scan chain outputs
pay_valid      in     1      a payload link word
pay_engine     in     2      target engine
pay_start      in     1      the word is a frame start word
pay_data       in     21     start word: [7:0] k, [13:8] table entry; else 21 payload bits
amp_valid      out    4      engine e gives an amplitude (bit e)
amp_level      out    8      amplitude of engine e in bits 2e+1:2e
amp_last       out    4      the amplitude is the frame's 128th
cfg_req        in     1      one-cycle table access request
cfg_write      in     1      1 for a write
cfg_addr       in     6      table entry
cfg_wdata      in     28     counts n0 to n3, 7 bits each from bit 0
cfg_ack        out    1      one-cycle acknowledge; the write is done or rdata valid
cfg_rdata      out    28     read data
=============  =====  =====  ===============================================================

A payload word carries frame payload bits 21w to 21w + 20 in bits 0 to 20. A
frame is sent as one start word followed by ceil(k / 21) payload words, all to
one engine, with unused bits of the last word at 0. The hub sends at most one
word per cycle on a link and at most one word every two cycles to any one
engine, and never more than the engine's credits allow, so the cluster needs no
back-pressure. A cfg request is acknowledged within 16 cycles. The top issues
one at a time.

2.2 dm_hub
----------

The hub has the top's fec and syn ports, a link pair per cluster and the
sequencer's descriptor port. Link ports are packed, cluster c in the c-th
slice.

===============  =====  =====  ==============================================================
Port             Dir    Width  Function
===============  =====  =====  ==============================================================
clk              in     1      core clock
rst              in     1      synchronous reset
scan_en          in     1      scan shift enable
scan_in          in     16     scan chain inputs
scan_out         out    16     scan chain outputs
fec_data         in     128    as at the top
fec_valid        in     1      as at the top
fec_ready        out    1      as at the top, before the reset gate
syn_data         out    128    as at the top
syn_valid        out    1      as at the top, before the reset gate
syn_frame        out    1      as at the top
syn_subcarrier   out    3      as at the top
pay_valid        out    4      cluster links, one bit each
pay_engine       out    8      2 bits each
pay_start        out    4      1 bit each
pay_data         out    84     21 bits each
amp_valid        in     16     engine 4c + e at bit 4c + e
amp_level        in     32     2 bits each
amp_last         in     16     1 bit each
seq_valid        in     1      a frame descriptor
seq_ready        out    1      the hub takes it
seq_subcarrier   in     3      descriptor subcarrier
seq_entry        in     6      descriptor table entry
seq_k            in     8      descriptor payload bits
seq_done         out    1      a frame's last beat has left
seq_done_entry   out    6      that frame's table entry
cfg_gain         in     64     SC_CFG.GAIN of subcarrier sc in bits 8sc+7:8sc
===============  =====  =====  ==============================================================

2.3 Top
-------

The top's own logic is dm_regport (the reg_clk side and the clk side of the
handshake), dm_config (registers, rate table, rule checks, busy entries),
dm_sequencer (frame numbering and descriptors), the reset synchronizers and
the link stages. Link stages are plain pipeline registers on the pay, amp and
cfg links, added only where placement needs them. The protocols tolerate any
fixed latency.

3 Units
=======

3.1 dm_engine
-------------

The engine runs the step of the interface document, section 3, once per cycle.
Its loop closes in one cycle, because each split depends on the amplitude just
chosen. The loop is arranged for that from the start:

- The loop state is R, C, the cumulative counts S1 to S3 by position and N, so
  an empty level needs no special case.
- Each boundary is one product R x Q(Sk), formed with radix-4 digits of -Q.
  The code point enters each product's carry-save tree as 1024 C + 1023, so
  that each compare C >= Bk is the sign of one 22-bit sum.
- The next step's Q values, for both values that each cumulative count can
  take, and each candidate's renormalization shift are computed a cycle ahead
  and selected by the choice. The Booth recoding of the selected Q follows the
  selection. RCP(N) depends only on the step number and comes from a table
  indexed a cycle ahead.
- The four candidate widths are formed from the boundary trees' carry-save
  outputs. The one-bit renormalization correction is the sign of the width
  less 2**(9 - p), formed in parallel with the width, and the compares select
  the next state.
- The level-to-position mapping of the counts is kept in one block, and R is
  an 11-bit register that starts each frame at exactly 1024.

Each engine keeps a shadow of its next frame's start: the start word, the
counts from the composition table and the first-step values. It starts the
next frame on the cycle after the last amplitude of the current one, whatever
k is, when the counts and the first payload word are in one cycle before the
last amplitude. That holds when the next frame's start word and first payload
word have been offered for 8 cycles, with the table answering within 4 cycles
and words coming every two cycles. An engine stalls only when its payload has
not arrived.

Payload bits pass through one bit FIFO of eight words, shared by the running
frame (at most six words) and the next. The FIFO applies the zero padding
beyond p(k-1) itself, and its two outputs, the 8-bit shift-in window and the
10-bit head for the shadow, leave one block after the padding. Leftover bits of
a frame with k above the legal bound are dropped by moving the read pointer to
the next frame's first word. Over the last 32 steps of a frame at most 72 bits
are shifted in, so from N = 32 on, words that start 96 or more bits past the
read position belong to no step of the running frame and are taken and
dropped at once, which keeps k = 245 free of bubbles.

The loop's gate-level budget at SS with LVT cells is given in the following
table, with the arrival times measured on the engine synthesized alone for
950 ps (LVT) and 850 ps (LVT with SLVT), with plain flops and no wires.

===========================================  =========  =========  ==========
Stage                                        Budget ps  LVT ps     with SLVT
===========================================  =========  =========  ==========
clock to Q of R and buffer to 38 loads       55         105        82
Booth partial products of R x Q              60         65         53
carry-save tree, four levels                 200        256        219
compare, sign of a 22-bit sum                150        220        162
choice decode                                40         35         80
candidate width and code point               300        322        251
one-bit renormalization correction           60         77         134
select of next state by the choice           80         63         24
setup and uncertainty                        110        52         52
===========================================  =========  =========  ==========

The next state arrives at 888 ps in LVT and 763 ps with SLVT, against 1,078
ps after uncertainty. The tree and the compare are over budget and the rest
under. Synthesized for the real period, synthesis spends the margin on area,
so the loop's placed slack, with scan flops, is recorded at every placement
run. The loop's cone may use SLVT cells within the 25% cap.

An engine is about 7,000 cells (865 um2), against the 4,500 that the plan
assumed. About 1,200 of them are inverters on flop outputs, because the kit's
flop has only an inverted output. ENGINES stays at 4, because the bank must
deliver 16 levels per cycle and three engines a cluster give 12. The cluster
is therefore about 30,000 cells instead of 22,000.

3.2 Payload buffer and composition table
----------------------------------------

Each engine has a 64x21 single-port SRAM for its payload, written from the link
and read into its bit FIFO. Engine reads have priority. A link word waits in a
two-word skid buffer. A read is issued after a cycle in which the engine was
ready and never while a read returns, so reads come at most every other cycle
and no word is lost. The SRAM's output drives the engine's word input
directly and is offered for the cycle after the read alone. The read pointer
moves when the engine takes the word, and a word that the engine does not take
then is read again. A word's address is free once the engine has taken it.
pay_start has no load inside the cluster,
because engines tell start words from payload words by counting. Four frames of at most 13 words fit in 52 of the 64 words. The
composition table is one 64x28 single-port SRAM per cluster. A cfg access
goes first, so that the four clusters write a broadcast entry on the same
edge and a core reset stops all four writes or none. The four engines take
turns, the next after the one last granted. A grant is followed by the SRAM
access and then the acknowledge, so an engine waits at most 6 cycles and a
cfg access 5. The cluster captures cfg_write, cfg_addr and cfg_wdata with cfg_req,
so the top need not hold them. cfg_rdata is defined only with the acknowledge
of a read.

3.3 dm_aligner
--------------

The aligner cuts the input stream into frames as the descriptors arrive. It
holds four 128-bit slots of the stream and a queue of four descriptors. A
frame waits until its engine has a credit. In one cycle the aligner cuts up to
63 payload bits (three link words) or 64 sign bits, so a frame of k = 245
takes six cycles. Its payload goes to the cluster's link FIFO and its signs
into the corner turn.

The link FIFO holds four rows of up to three words. A single-word FIFO of 8
words is not enough: a frame of 13 words drains at one word every two cycles,
in 25 cycles, and with 8 words the aligner would wait about 10 cycles a frame
against the 8 it has. Four rows hold a start row and four payload rows.

3.4 dm_corner_turn
------------------

Each cluster has one 128x64 two-port SRAM. It holds 16 frames of that cluster
in slots of eight words, frame f in slot (f div 4) mod 16. Word b of a slot
holds amplitudes 16b to 16b+15 in bits 31:0 (two bits each, amplitude 16b+j
in bits 2j+1:2j), their signs in bits 47:32, the table entry in bits 53:48
and the subcarrier in bits 56:54. Bits 63:57 are not written. Signs, entry and
subcarrier are written together under one mask, and amplitudes under another,
so the hub keeps no store of descriptors. Each engine gathers 16 amplitudes
before it writes a word. Engines take the write port first, in order, then
the signs. A frame is complete when its eighth sign word and its engine's
eighth amplitude word are written.

3.5 dm_mapper
-------------

The mapper reads frames in frame order, eight beats each from the frame's slot,
once all of its amplitudes and signs are written. It forms the levels of the
interface document, section 2.2, and registers them onto syn_data four edges
after the read of word 0. The gain is taken once a frame, with word 0. The
slot's flags clear at the edge that reads word 7. At the frame's last beat the
mapper pulses seq_done and returns the engine's credit one edge later.

4 Memories
==========

The bank holds 24 macros, each behind a wrapper. The kit's simulation model of
fakeram7_64x21 has the wrapper's ports but merges a written word into the old
one, and those of fakeram7_64x28 and fakeregfile_128x64 are an empty module
and a model with other ports, so the project has its own model of each.

======================  ====================  ============  =====  ===========  ==========
Use                     Macro                 Size um       Count  Ports        Power mW
======================  ====================  ============  =====  ===========  ==========
payload buffer          fakeram7_64x21        5.51 x 11.20  16     single       1.2
composition table       fakeram7_64x28        14.63 x 6.00  4      single       1.2
corner turn             fakeregfile_128x64    8.36 x 33.60  4      1 read,      3.5
                                                                   1 write
======================  ====================  ============  =====  ===========  ==========

Read data appears after the clock edge that samples the read address and is
defined only until the next edge, because the macros load their outputs at a
write as well and leave them undefined after an idle cycle. Every user takes
the data in the cycle after its read, and the project's models make it
unknown after any other cycle, so that simulation shows a later use. The
corner turn is never read and written at the same address in one cycle.

5 Clocks, resets and modes
==========================

The table gives the clocks.

=========  =======  ==========  =========  ======================================
Clock      Port     func        shift      Relation
=========  =======  ==========  =========  ======================================
clk        clk      1111 ps     10 ns      .
reg_clk    reg_clk  10 ns       10 ns      asynchronous to clk
=========  =======  ==========  =========  ======================================

Uncertainty is 33 ps for setup and 8 ps for hold, and every cell and net has 5%
early and late derates. Setup is signed off at SS and hold at SS and FF. In
shift mode scan_en is 1 and both clocks run at 100 MHz.

rst_n is captured by a synchronizer with asynchronous assertion and
synchronous release, and then passed through two more clk flops, so that its
assertion also acts at a clk edge. That copy drives a register that blocks
fec_ready and syn_valid at the top one cycle before the partitions see rst, and
releases them one cycle after. rst itself is one more register, fanned out to
the partitions through link stages where needed. reg_rst_n is captured the same
way in reg_clk, and each reset also reaches the other domain's side of the
register handshake through a synchronizer with asynchronous assertion.

The register handshake uses four phases: a request level and an acknowledge
level, each through a two-flop synchronizer, with address and data held stable
while they cross. After either reset the clk side takes no request until the
reg side has been seen in reset and then idle again, which rules out a
repeated request. Synchronizers are instantiated only through their wrappers.
The kit's scan flops have no asynchronous reset, so inside the clk domain the
reset is synchronous. Only the reset and crossing synchronizers hold flops
with asynchronous reset, and they stay out of the scan chains.

6 Test
======

Scan is full, with chains of at most 400 flops. A chain stays within one
partition instance and one clock domain, so no lockup latch is needed. The 56
chains are assigned as the following table shows.

==============  ==========  ============
Chains          Level       Clock
==============  ==========  ============
0 to 31         cluster c   clk, chains 8c to 8c+7
32 to 47        hub         clk
48 to 54        top         clk
55              top         reg_clk
==============  ==========  ============

The scan ports are in the RTL, with outputs tied low until insertion. ASAP7's
scan flop has only an inverted output, so a chain inverts at each flop. Every
engine has its own clock gate at the root of its branch, enabled while it holds
a frame and while rst is asserted, so that the reset reaches every flop behind
it. Its test enable is scan_en.

7 Revision B
============

Revision B moves the truncation remainder to the lowest level with a nonzero
count. Mirroring the code point, C' = R - 1 - C, turns this into the base rule
with the four amplitudes in reverse order and the payload bits complemented,
padding included. The change is therefore the base loop with a reversed
level-to-position mapping, a two-bit complement on the amplitude, and
inverters at the bit FIFO's output after the padding. It needs the interval to
start at exactly 1024 in an 11-bit register. The RTL patch keeps every
register's name, so that the routed ECO can be proved against it.

7.1 RTL patch
-------------

The patch (eco/revision_b.patch) changes four lines of the engine. The
following table lists them.

=========================  ==========================================  ===========================================
File                       Base                                        Revision B
=========================  ==========================================  ===========================================
dm_engine.sv, level_map    table_counts[p] = comp_counts field p       table_counts[p] = comp_counts field 3 - p
dm_engine.sv, level_map    chosen_level = chosen_position              chosen_level = ~chosen_position
dm_engine_bit_fifo.sv      window bit = payload bit and in-frame       window bit = not (payload bit and in-frame)
dm_engine_bit_fifo.sv      head bit = payload bit and in-frame         head bit = not (payload bit and in-frame)
=========================  ==========================================  ===========================================

make applies the patch to a copy of the RTL (build/revb/rtl), so the frozen
RTL and the base layout are rebuilt unchanged. The testbench runs revision B
against the model's own revision B when it is compiled with DM_REVISION_B.

7.2 Layout ECO
--------------

The base RTL is written so that each edit lands on a named object of the
routed cluster:

- The window and head nets carry a keep attribute, so synthesis keeps their
  names, and the layout flow holds them as dont_touch, so that repair neither
  buffers them nor folds their drivers into their loads. The ECO puts one
  inverter on each of these 18 nets of an engine.
- amp_level loads chosen_level every cycle, valid or not. The register's D pin
  then carries chosen_level alone, and the ECO puts one inverter in front of
  each of its two D pins.
- The composition table's read data reaches each engine's count registers
  through buffers and one select gate. The ECO moves each engine's loads of field p to the
  buffer net that already brings field 3 - p into that engine. A load is known
  by the registers it feeds, because flat synthesis numbers its gates.

This gives 80 added inverters in a cluster (20 per engine), no moved cell and
no new register, so the clock tree and scan chains are untouched. Placement
legalizes only the new cells while every base cell is locked, and only the
nets whose pins changed are routed again. The cluster's instance count bounds
the change at 2% (about 640 cells).

8 Speed grade at 1 GHz
======================

8.1 Scope
---------

The 1 GHz grade is a drop-in for the 900 MHz bank at 16 levels per cycle,
4.0 GBd. It lays out the released netlist, synthesized from the RTL of
release 1.0 at the 900 MHz constraints, in the released outlines, with the
same pins, memory positions, partition row and channels, in both revisions.
Only clk changes, to 1,000 ps at SS. The register port and scan shift stay at
100 MHz, and every other target stays as section 5 and the requirements give
it. The grade is built with ``make GRADE=1ghz`` into ``build/1ghz``, beside the
900 MHz grade. The following table gives its configurations.

=====================  ===============================  ================================
Configuration          Constraints (func, shift)        Revision
=====================  ===============================  ================================
dm_cluster_1ghz        dm_cluster_1ghz, dm_cluster      base
dm_hub_1ghz            dm_hub_1ghz, dm_hub              base and B
rowan_dm_1ghz          rowan_dm_1ghz, rowan_dm_1ghz     base
dm_cluster_1ghz_revb   dm_cluster_1ghz, dm_cluster      B, ECO on dm_cluster_1ghz
rowan_dm_1ghz_revb     rowan_dm_1ghz, rowan_dm_1ghz     B, top of rowan_dm_1ghz
=====================  ===============================  ================================

The partitions' shift constraints are those of the 900 MHz grade, since they
name no core period. The top's shift constraints bound the asynchronous
inputs by the functional period, so the grade has its own.

Synthesized at 1,000 ps, the cluster grew from 4,009 to 4,288 um2 of cells
(7%), which would start the released outline at 57% instead of 54%. The grade
therefore closes timing in layout, on the released netlist.

8.2 Budgets
-----------

The port budgets keep their absolute values, and the link budgets follow the
period. The following table gives the functional budgets at 1,000 ps, which
the floorplan document derives (Rowan-DM floorplan, clocks and power, section
11).

==========================  ==============  ==============  ===============================
Budget                      900 MHz         1 GHz           Rule
==========================  ==============  ==============  ===============================
clk period                  1,111 ps        1,000 ps        .
fec input, fec_ready        500 ps          500 ps          absolute
syn output                  445 ps          445 ps          absolute
hub fec, hub syn            550, 495 ps     550, 495 ps     bank budget and 50 ps of wire
partition links             778 ps          700 ps          70% of the period
partition rst               556 ps          500 ps          half the period
register port               5 ns            5 ns            absolute, reg_clk
scan ports (shift)          5 ns            5 ns            half the shift period
==========================  ==============  ==============  ===============================

8.3 Threshold flavour
---------------------

SLVT is assigned by slack in layout, never by synthesis or as a library
default. The cluster repairs setup at placement with LVT first (sizing,
buffering and small rebuilt cones), and then swaps LVT cells to their SLVT
twins round by round: each round takes every cell within 10 ps of the worst
slack, until setup reaches +20 ps or the cell's group has spent its budget.
The swap runs after global placement, after the clock tree and on global
routes, and hold is repaired at SS and FF after each swap to the flow's margin
of 15 ps. Clock-tree cells and clock gates keep LVT.

The budget comes from the engines' cones in the released layout (runs, R38).
Each cone holds about 7,200 cells, of which about 4,500 miss at 1,000 ps, too
many for the cap of 25% if all were swapped. A swap by slack on the grade's
first tree closed the cluster with 6,156 cells, about 1,540 an engine. Each
engine cone therefore has a budget of 1,800 SLVT cells and the rest of the
cluster 400, 7,600 in all, which is 23% of the cluster. The hub and the top
meet 1,000 ps with LVT alone.

8.4 Power and drop
------------------

Dynamic power rises with the clock. The grade's limits scale the memories'
power of the requirements with the clock, to 1.34 mW for each 64x21 and 64x28
memory and 3.89 mW for each 128x64 memory, and sign-off adds these to each
memory's own Liberty power as in the 900 MHz grade. The 900 MHz top dropped
1.88% on VDD at the hub's memories, which scales to about 2.1% at 1 GHz
against the top's 2%. The grade's top therefore has its M8 and M9 mesh at a
pitch of 10.8 um instead of 21.6 um. M7 keeps its pitch of 5.4 um, so the
partitions' feed points, and their own IR runs, are those of the 900 MHz
grade.

8.5 Memory paths
----------------

The memories' views are typical only (218 ps access at every corner), and the
constraints derate their cells by 1.10 late and 0.90 early. Every slack of a
path launched or captured at a memory is therefore an estimate.
``make memory-paths`` lists the worst setup and hold at SS into and out of
each memory of the partitions. The integration notes give the grade's list
(section 8).

9 Metal revision 1
==================

Metal revision 1 rounds each level's magnitude to the nearest level, with
halves rounded up, and sets the low byte of ID to 1 (Rowan-DM interface and
behaviour, sections 2.2 and 5.2). Both revisions take it, as products A1 and
B1, and nothing else changes. The rounded magnitude is the truncated one plus
bit 2 of (2a + 1) * g, clamped at 127, so only the hub's level table and the
ID read of the top change. Both are made on the routed hub and top as a
metal-only ECO on spare cells, which every level of both grades and both
revisions carries in its base layout (the spare base).

9.1 RTL patch
-------------

The patch (eco/rounding.patch) changes two lines of the RTL and the
testbenches' expectations. The following table lists its hunks.

============================  ==========================================  ==========================================
File                          Base                                        Metal revision 1
============================  ==========================================  ==========================================
rtl/dm_mapper.sv              scaled = (2a + 1) * g, shifted right by 3   + 11'd4 before the shift
rtl/dm_config.sv              IDENTITY = 32'h524D_0100                    IDENTITY = 32'h524D_0101
tb/dm_model_pkg.sv            the model's level rule, truncated           rounded
tb/dm_bench_pkg.sv            expected ID 0x524D0100                      0x524D0101
tb/rowan_dm_tb.sv             no rounding run                             tests/cases/rounding.svh included, runs
                                                                          rounding and gain_sweep added
tests/hub/dm_hub_bench_tb.sv  the hub bench's own level rule              rounded, and a rounding run
tests/model/model_check.sv    hand values 95 and 7                        96 and 8
tests/unit/dm_top_ctrl_tb.sv  expected ID 0x524D0100                      0x524D0101
============================  ==========================================  ==========================================

make applies the patch to a copy of rtl, tb and tests, alone for A1
(build/round/src) and after eco/revision_b.patch for B1 (build/round_b/src).
The repository's own files stay as released, so A and B are rebuilt
unchanged. The rounding run of the bank's testbench (seed 13) sets gains
with a fraction on every subcarrier, among them 252 to 255 for amplitude 0
with both signs, 4, and 204 for amplitude 2, which rounds to 128 and must be
clamped. The gain_sweep run (seed 14) takes every gain from 0 to 255. Both
runs tally the delivered levels by gain, amplitude and sign, and fail when
an amplitude and sign never reaches the output at one of the run's gains.

9.2 Spare cells
---------------

Spare cells stand in groups. Each group is one tie cell and the cells of its
kind, abutted in one row. The following table gives the two kinds. Every
spare is LVT.

===========  ==================================================================  ==========================
Kind         Cells                                                               Used in
===========  ==================================================================  ==========================
plain        INVx2, BUFx2, NAND2xp5, NOR2xp33, XOR2xp5, XNOR2xp5, HAxp5,         every other field
             AOI22xp5, OAI22xp5, SDFHx1, TIELOx1
logic        3 INVx3, 2 BUFx4, 3 NAND2x1, 3 NOR2x1, 2 XOR2x2, 2 XNOR2x2,         the hub's mapper field
             AOI22x1, OAI22x1, TIELOx1
===========  ==================================================================  ==========================

The logic groups hold the types and sizes that the rounding patch took in its
trial ECO, at drive 1 or more, because the weakest sizes of the plain groups
were too slow on the level table's path (Rowan-DM design review, section 4).

Groups are placed in fields on a regular grid. The cluster has one even field
over its core. The hub has an even field over its core and the mapper field
over the bounding box of the level-table flops (u_mapper.level_table*). The
top has a field along the rows of the south strip and one over the
configuration's read-data registers (u_config.read_data_q*). Grid points over
a memory are dropped. The grids and counts are given in Rowan-DM floorplan,
clocks and power, section 12. The fields are set in flow/LEVEL/setup.tcl
(spare_fields and spare_clock), and the procedures of flow/lib/spares.tcl
place them.

The groups are inserted after the first global placement, which is
routability driven, and before the scan chains are stitched. Each group
takes the nearest free run of sites to its grid point, clear of macros with
their halo, taps and other fixed cells. Every spare is fixed (FIRM), and
every spare gate and tie is held as dont_touch. Gate inputs go to the
group's TIELO and outputs stay open. The spare flop (SDFHx1) has its D tied,
its clock on clk and its SE on scan_en, and it is stitched into a chain like
any other flop, so the chains stay at 400 flops or fewer. The flops are not
held as dont_touch, because a dont_touch sink stops the clock tree builder.

9.3 Metal-only ECO
------------------

The ECO is made on the routed hub and top. Spare cells are rewired, and no
cell is added, moved or resized, so the fill stays and only connections and
metal and via routing change. The patch is designed by hand against the
base netlist's nets. It is built and applied in the following steps:

- scripts/eco_nets.py finds the nets by function, by random simulation of
  the routed netlist with the kit's Liberty functions.
- scripts/rounding_patch.py writes the gate list from the hand-designed
  structure and proves it by simulation on that netlist.
- scripts/patch_tcl.py converts the list into Tcl lists for the ECO stage.
- flow/lib/run_metal_eco.tcl applies it with flow/lib/spare_eco.tcl and the
  level's flow/LEVEL/eco_rounding.tcl. Each gate takes the nearest unused
  spare of its master to the centroid of its neighbours, and the touched
  nets are routed again incrementally, first globally and then in detail.

The stage stops if any cell's master, location or orientation differs from
the base, and it writes the spare-use report (section 9.4). The proof is seen
to fail with a wrong gate in the patch (``scripts/rounding_patch.py --fault
tests/cases/rounding_wrong_r2.txt``, which forms r2 from g1 in place of g0).

In the hub the rounding bit r_a of amplitude a is bit 2 of (2a + 1) * g.
m reaches 127 only for amplitudes 2 and 3, and there the bit must be held
to 0 (r'_a), because m + 1 would pass the clamp. The hold is formed from the
gain alone, off the path from m. The following table gives both.

=========  ======================  ==========================
Amplitude  r_a                     r'_a held to 0 for
=========  ======================  ==========================
0          g2                      never
1          g2 ^ (g1 & ~g0)         never
2          g2 ^ g0                 g >= 204
3          g2 ^ (g1 | g0)          g >= 146
=========  ======================  ==========================

The positive entry of amplitude a is m + r' = m XOR (r' AND all lower bits
of m), bit by bit, with prefix AND trees formed from m. The negative entry
is -(m + r') = m XOR (r' OR any lower bit of m). Its OR tree, formed from m,
takes the place of the base's ripple borrow. This is the same as a per-bit
select between -m and ~m under r', since -(m + 1) = ~m. For amplitudes 2
and 3, whose m settles all at once with the clamp, the trees are balanced
with r' as a leaf. For amplitudes 0 and 1, r' joins at the lowest bits,
which settle first.

Bit 5 of level_table[0] is 0 for every gain in the base and is 1 for
g = 252 to 255 when rounded. The synthesis keeps constant registers, so the
flop and its lane inputs exist in the netlists of both grades, and no spare
flop is needed. The patch builds the flop's load-and-hold select. Where the
patch loads the gain and load nets heavily, it takes them through two spare
inverters, and it takes adder outputs through a spare buffer. Every patch
net drives at most four loads, and a gate with more is copied. Once the
patch stands, the base's own borrow chains and old selects of the table feed
nothing, so each of their input pins on m moves to the nearest spare tie
cell, and m drives only the patch.

In the top, read_data[0] of the configuration's read multiplexer is ORed with
hit_id, the address-0 decode that already feeds the eight ID bits that
are 1. Two spares stand in front of u_config.read_data_q[0]: an inverter of
read_data[0], and a NAND2 of it with ~hit_id, which the decode already
drives. The top's layout is the same in A1 and B1.

9.4 Sign-off and checks
-----------------------

The following table gives the sign-off configurations of metal revision 1.
The hub's ECO serves both products.

==========================  =======  =======  ==================================
Configuration               Grade    Product  Layout
==========================  =======  =======  ==================================
dm_hub_round                900 MHz  A1, B1   hub ECO
rowan_dm_round              900 MHz  A1       top ECO, base clusters
rowan_dm_revb_round         900 MHz  B1       top ECO, revision-B clusters
dm_hub_1ghz_round           1 GHz    A1, B1   hub ECO
rowan_dm_1ghz_round         1 GHz    A1       top ECO, base clusters
rowan_dm_1ghz_revb_round    1 GHz    B1       top ECO, revision-B clusters
==========================  =======  =======  ==================================

Each includes its level's locked limits for its grade. Its [frozen] table
checks the ECO against the spare base and keeps base_layers, pins, outline
and clock_tree, with no exception. Equivalence is proved against the
synthesis of the patched RTL, which uses the base's script and settings, so
that registers keep their names. The bench is that of the patched copy. The
bank's testbench holds twelve runs, the most that a bench may hold, so its
two rounding runs are an extra bench of the top's and the hub's
configurations. The hub's own testbench carries its rounding run with its
other eight.

Two checks go beyond sign-off. scripts/compare_masks.py XORs every GDS layer
below M1, V0 included, between the base and the ECO at each changed level
(the hub of A1, the top of A1 and the top of B1). The layer list is read
from the kit's layer map, and a layer that no cell of these layouts draws
may be empty in both files. ``make compare-masks`` runs it, and ``make
mask-bad-input`` moves one spare of the hub by one site, which must fail.
The spare-use report of each ECO (reports/eco.spares.rpt in the ECO's
build folder) lists each gate of the patch with its master, the spare that
it took, its centroid and the distance between them. The floorplan check
reports the spares of every level by field and chain, and fails on an
untied or movable spare (Rowan-DM floorplan, clocks and power, section 10).
