=====================================
Rowan-DM interface and behaviour
=====================================

Rowan-DM takes FEC-encoded bits on a 128-bit valid/ready input, cuts them
into frames, shapes each frame's payload into 128 amplitudes of PM-64QAM with
a constant-composition arithmetic matcher, and delivers sixteen signed 8-bit
levels per clock on a 128-bit output. This document states everything that
can be seen at the ports and registers, so that the design can be verified
from it.

1 Ports
=======

The bank has the ports in the following table. Inputs are sampled and outputs
change on the rising edge of the clock named in the last column.

========================  =====  =====  =========  ==========================================
Port                      Dir    Width  Clock      Function
========================  =====  =====  =========  ==========================================
clk                       in     1      .          core clock, 1111 ps (1000 ps in the 1 GHz grade)
rst_n                     in     1      async      core reset, active low
fec_data                  in     128    clk        input beat, bit 0 first in the stream
fec_valid                 in     1      clk        fec_data holds a beat
fec_ready                 out    1      clk        the bank takes the beat in this cycle
syn_data                  out    128    clk        sixteen levels, lane j in bits 8j+7:8j
syn_valid                 out    1      clk        syn_data holds a beat
syn_frame                 out    1      clk        first beat of a frame
syn_subcarrier            out    3      clk        subcarrier of the frame on syn_data
reg_clk                   in     1      .          register port clock, 10 ns
reg_rst_n                 in     1      async      register port reset, active low
reg_req                   in     1      reg_clk    access request, held until reg_ack
reg_write                 in     1      reg_clk    1 for a write, 0 for a read
reg_addr                  in     12     reg_clk    word address
reg_wdata                 in     32     reg_clk    write data
reg_ack                   out    1      reg_clk    one-cycle acknowledge
reg_rdata                 out    32     reg_clk    read data, valid with reg_ack
reg_error                 out    1      reg_clk    the access was refused, valid with reg_ack
scan_en                   in     1      .          scan shift enable, 0 in functional mode
scan_in                   in     56     clk        scan chain inputs
scan_out                  out    56     clk        scan chain outputs, 0 before scan insertion
========================  =====  =====  =========  ==========================================

A transfer on the FEC input takes place on every rising clk edge at which
fec_valid and fec_ready are both 1. fec_ready does not depend on fec_valid in
the same cycle. The output has no back-pressure: a beat is delivered on every
edge at which syn_valid is 1.

2 Frames
========

2.1 Input stream
----------------

The bank treats the FEC input as one continuous bit stream. Bit i of the b-th
beat taken since the end of the last core reset is stream bit 128b + i. The
stream is cut into frames in order, with no gap: frame f takes the next
k(f) + 128 bits, of which the first k(f) are its payload bits p(0) to
p(k-1) and the next 128 are its sign bits s(0) to s(127). k(f) is read from
the rate table when the frame's descriptor is issued (section 4.3). Frames are
numbered from 0 after each core reset.

The bank may take beats ahead of the frames that it has issued and holds at
most 512 stream bits beyond the end of the last frame issued. Bits held when
the core reset asserts are discarded.

2.2 Output
----------

Every frame gives eight consecutive output beats, in frame order, with no other
frame's beats between them. Beat b of a frame carries amplitudes 16b to 16b+15,
amplitude 16b+j in lane j. syn_frame is 1 on beat 0 only, and syn_subcarrier
holds the frame's subcarrier on all eight beats. syn_valid may drop between
beats or frames when a frame is late, but the order never changes. syn_data,
syn_frame and syn_subcarrier are 0 while syn_valid is 0.

The level that carries amplitude i is formed from its value a (0 to 3), the
sign s(i) of amplitude i and the gain g of the frame's subcarrier (SC_CFG.GAIN,
an unsigned number with three fraction bits). Products A (base revision) and B
(revision B) truncate the magnitude. Products A1 and B1, which are A and B with
metal revision 1, round it to the nearest level, with halves rounded up:

    m     = min(127, ((2a + 1) * g) >> 3)         A and B
    m     = min(127, ((2a + 1) * g + 4) >> 3)     A1 and B1
    level = s(i) ? -m : m                         (8-bit two's complement)

For example, amplitude 0 at a gain of 252 gives 31 in A and B and 32 in A1
and B1. With the reset gain of 8 both rules give the plain PM-64QAM values
-7 to 7.
Each frame uses one gain for all its beats. A frame issued after the
acknowledge of a gain write uses the new gain. A frame issued before it uses
the old or the new gain, and which is not specified.

2.3 Throughput
--------------

With the input never stalled and legal k (section 3.5), the bank delivers 16
levels per cycle after its start-up, so one frame every eight cycles, sustained
across frame boundaries. With fec_valid at 1 from the acknowledge of the write
that sets CTRL.ENABLE, the first beat is delivered within 132 clk cycles of
that acknowledge. The same rate holds for k above the bound of section 3.5, up
to 245, so a RATE entry set too high costs no throughput.

3 Matcher arithmetic
====================

Every frame is shaped by one engine, one amplitude per cycle. The exact
arithmetic below defines the amplitudes at the output. Names: n0 to n3 are the
remaining counts of amplitudes 0 to 3, N = n0 + n1 + n2 + n3 the amplitudes
still to produce, R the interval width and C the code point.

3.1 Frame start
---------------

The counts are loaded from the composition table entry of the frame (section
4.4). R starts at exactly 1024 and C at the first ten payload bits, p(0) being
the most significant. Payload bits beyond p(k-1) are read as 0.

3.2 One step (base revision)
----------------------------

The cumulative counts are S0 = 0, S1 = n0, S2 = n0 + n1, S3 = n0 + n1 + n2
and S4 = N. Each is turned into a cumulative probability with ten fraction
bits:

    Q(S) = 1024                                  if S = N
    Q(S) = (S * RCP(N)) >> 10                    otherwise
    RCP(N) = floor(2**20 / N)                    for N = 2 to 128

Q(0) is 0. The boundaries are Bk = (R * Q(Sk)) >> 10 for k = 0 to 4, so B0 = 0
and B4 = R. The chosen amplitude a is the number of k in 1 to 3 with C >= Bk.
The step then sets

    C  = C - Ba
    R  = B(a+1) - Ba
    na = na - 1

and renormalizes: while R < 512, R = 2R and C = 2C + the next payload bit. A
level with a zero count has an empty sub-interval (Sk = S(k+1) gives equal
boundaries), and Q(S) = 1024 above the highest level with a nonzero count, so
the truncation remainder R - (R * Q(S3) >> 10) falls to the highest level that
still has a nonzero count. A level with a nonzero count always gets a
sub-interval at least 2 wide, so a renormalization shifts in at most 8 bits.

After 128 steps every count is 0. Payload bits that the 128 steps did not shift
in are discarded, and the next frame starts at the next stream bit.

3.3 Revision B
--------------

Revision B gives the remainder to the lowest level with a nonzero count. The
boundaries are measured from the top of the interval with the cumulative
counts of the levels above: T0 = 0, T1 = n3, T2 = n3 + n2, T3 = n3 + n2 + n1
and T4 = N, and Dk = (R * Q(Tk)) >> 10. Amplitude 3 takes [R - D1, R),
amplitude 2 [R - D2, R - D1), amplitude 1 [R - D3, R - D2) and amplitude 0
[0, R - D3). The chosen amplitude a is the number of k in 1 to 3 with
C >= R - Dk, the step sets C to C minus the low end of the chosen
sub-interval and R to its width, and the renormalization is as in the base
revision.

3.4 Dematching
--------------

The receiver recovers the payload by following the same steps with the
amplitudes known: it adds each step's low end to a running lower bound L,
doubles L at each renormalization shift, and after 128 steps with s shifts in
all, the payload is the k-bit number m with m * 2**(10 + s - k) the least
multiple of 2**(10 + s - k) that is at least L.

3.5 Legal payload size
----------------------

Two payloads must never give the same amplitudes. This holds for a composition
(n0, n1, n2, n3) when::

    k <= floor(I) - 1
    I  = log2(128! / (n0! n1! n2! n3!)) - sum over levels a of
         sum for j = 1 to na of log2(1 + 0.390625 / j)

and k <= 245. I is a lower bound of the information that any sequence of the
composition consumes, counting the truncation of Q and of the boundaries, so
the bound holds in both revisions. For 32 of each amplitude the limit is 235,
and for (127, 1, 0, 0) it is 2. Software must keep RATE entries within this
limit for the composition that they are used with. The bank does not check it.
A larger k gives frames that cannot be dematched, but the bank itself keeps
working and stays in step with the input stream.

4 Frame sequencing
==================

4.1 Assignment
--------------

Frame f is shaped in cluster f mod 4 by engine (f div 4) mod 4. Each engine
holds at most four frames, counted from the cut of the frame's payload until
its last beat leaves the bank.

4.2 Schedule
------------

While CTRL.ENABLE is 1 the sequencer issues one descriptor per frame, in frame
order, as fast as the hub accepts them. The subcarrier of a frame is
SCHED[pos], where pos starts at 0 and advances by one per frame. It returns to
0 after a frame that used entry LAST, with LAST as in force when that frame
was issued. A frame issued while pos is above LAST is issued at pos 0 with
entry 0, and pos then goes on from 0 as usual. pos returns to 0 at a core
reset and when a write sets CTRL.ENABLE from 0 to 1.

4.3 Descriptor
--------------

A descriptor holds the subcarrier sc, the table entry e = 8 * sc + STEP (STEP
from SC_CFG[sc]) and k = RATE[e]. All three are sampled when it is issued. A
STEP write applies to descriptors issued after its acknowledge. FRAMES_ISSUED
counts issued descriptors, so software can tell which frames a change reaches.
Clearing CTRL.ENABLE stops further descriptors. Frames already issued are
shaped and delivered as their input bits arrive.

4.4 Composition
---------------

A composition table entry holds the initial counts n0 to n3. Each cluster has
its own copy. A write updates all four copies before it is acknowledged. An
engine reads its frame's counts from its cluster's copy before the frame
starts. Because a write to an entry in use is refused (section 5.3), a frame
always runs with the composition that its entry held when its descriptor was
issued.

5 Registers
===========

5.1 Access
----------

The master raises reg_req with reg_write, reg_addr and reg_wdata, and holds all
four until the cycle in which reg_ack is 1. In that cycle reg_rdata holds the
read data, or 0 for a write, and reg_error tells whether the access was
refused. In every other cycle both are 0. reg_req may stay 1 into the next
cycle to start the next access with new address and data.

Outside a reset, the port takes a request at the first reg_clk edge at which
reg_req is 1 and the previous handshake has ended, which is the fourth edge
after the edge that drove the previous acknowledge. The request is in flight
from that edge until its acknowledge. The acknowledge comes within 40 reg_clk
cycles of the request when no reset intervenes. A request raised during a
reset is not taken until the reset ends, and then completes normally.

An access is refused for an address not in the map, a write to a read-only
register, a write that breaks a rule below, and a request that a core reset
ends (section 6.1). A write refused for its address or by a rule changes
nothing, and a refused read returns 0.

5.2 Map
-------

The table gives the registers by word address. Unused bits read 0 and are
ignored on write.

============  ===============  ======  ==========  ================================================
Address       Name             Access  Reset       Fields
============  ===============  ======  ==========  ================================================
0x000         ID               RO      see below   constant, by product (table below)
0x001         CTRL             RW      0           [0] ENABLE
0x002         STATUS           RO      0x1         [0] IDLE (no frame issued and not delivered),
                                                   [1] ENABLED (reads CTRL.ENABLE)
0x003         SCHED_LEN        RW      0           [3:0] LAST, the schedule's last entry
0x004         FRAMES_ISSUED    RO      0           descriptors issued since the core reset
0x005         FRAMES_OUT       RO      0           frames delivered since the core reset
0x008         BUSY_LO          RO      0           [i] entry i is busy, i = 0 to 31
0x009         BUSY_HI          RO      0           [i] entry 32 + i is busy
0x010+sc      SC_CFG[sc]       RW      0x0800      [2:0] STEP, [15:8] GAIN, sc = 0 to 7
0x020+i       SCHED[i]         RW      i mod 8     [2:0] subcarrier, i = 0 to 15
0x100+e       RATE[e]          RW      0           [7:0] k, e = 0 to 63
0x200+e       COMP[e]          RW      none        [6:0] n0, [13:7] n1, [20:14] n2, [27:21] n3
0x200+64c+e   COMP_COPY[c][e]  RO      none        copy of COMP[e] in cluster c = 1 to 3
============  ===============  ======  ==========  ================================================

FRAMES_OUT and STATUS.IDLE follow the last beat of a frame within 4 clk cycles,
as BUSY_LO and BUSY_HI do (section 5.3). Reads of COMP[e] return cluster 0's
copy. The composition tables are memories: no reset changes them.

The low byte of ID counts metal revisions. Revision B keeps the ID of the
base revision, so the ID does not tell A from B, nor A1 from B1. The
following table gives the ID of each product.

=======  ====================  ===========  ============
Product  Matcher revision      Level rule   ID
=======  ====================  ===========  ============
A        base (section 3.2)    truncated    0x524D0100
B        B (section 3.3)       truncated    0x524D0100
A1       base                  rounded      0x524D0101
B1       B                     rounded      0x524D0101
=======  ====================  ===========  ============

5.3 Rules
---------

Entry e is busy while CTRL.ENABLE is 1 and SC_CFG[e div 8].STEP equals e mod 8,
or while any issued frame that uses e has not been delivered. BUSY_LO and
BUSY_HI show the busy entries. An entry is free at most 4 clk cycles after the
last beat of its last frame. A write to RATE[e] is refused when e is busy or
k is above 245. A write to COMP[e] is refused when e is busy or when the counts
do not sum to 128. Since a count is at most 127, that also refuses a word with
fewer than two nonzero counts. Writes to other
registers are never refused, whatever the traffic.

6 Resets
========

6.1 Core reset
--------------

rst_n may assert at any time, for any length. The bank captures its assertion
asynchronously and acts on it at clk edges:

- fec_ready and syn_valid are 0 from the third rising clk edge after rst_n
  falls, at the latest, and stay 0 until at least the second edge after
  rst_n rises. A beat taken in the cycles before that is discarded with the
  frames in flight. The edges after the fall are counted from the first that
  follows it at the pin by 275 ps, which covers the wires, the capture flop's
  reset-to-output time and the next flop's setup at SS (at most 253.2 ps in
  the layouts of both grades, run C19 of Rowan-DM runs).
- Every register of the clk domain returns to its reset value, frame numbering
  and the stream restart, and all frames in flight are lost. The composition
  tables keep their contents.
- The register port answers a request in flight on the first reg_clk edge
  after rst_n falls, counted as for the clk edges but from 375 ps after the
  fall (at most 363.4 ps, C19). The answer is the request's own if it has
  already crossed from the clk domain, and reg_error otherwise. New requests are held until the reset has ended on both sides,
  and a held request is answered within 40 reg_clk cycles of the third
  reg_clk edge after rst_n rises. No request is lost or repeated: a request
  is either refused, or carried out once after the reset, or carried out once
  before it and then undone by the reset values.
- A COMP write that a core reset refuses may or may not have reached the
  composition tables, and it reaches all four copies or none, because the four
  clusters see the write and the reset in the same cycle. Software rewrites the
  entry after a refused write.
- fec_ready is 1 again within 16 cycles after rst_n rises.

6.2 Register port reset
-----------------------

reg_rst_n alone resets the reg_clk side of the register port. A request in
flight is abandoned without an acknowledge, and no reg_ack comes from the first
reg_clk edge after reg_rst_n falls (counted as in section 6.1, from 475 ps
after the fall, at most 436.3 ps in C19). It may or may
not have been carried out. The clk domain keeps its configuration and traffic.
The port takes no request while reg_rst_n is asserted, and takes the first
request on the third reg_clk edge after its release, once the clk side has
confirmed that the handshake is idle. After a core reset the first request is
taken on the third reg_clk edge after rst_n rises.

6.3 Both resets
---------------

The two resets are independent. While each is released with clk at its rated
period (Rowan-DM integration notes, section 3), their order of assertion and
release does not matter.

7 Ordering where requests meet
==============================

The table lists the cases where two requests meet on one resource, with the
outcome.

=====================================  =========================================================
Case                                   Outcome
=====================================  =========================================================
COMP write against an engine read      the entry is not busy, so no frame reads it; order free
COMP or RATE write to a busy entry     refused with reg_error
STEP write against a descriptor        a descriptor issued after the acknowledge uses the new
                                       STEP, one issued earlier the old
GAIN write against a frame's output    see section 2.2
SCHED or SCHED_LEN write               applies from the next descriptor after the acknowledge
CTRL.ENABLE cleared                    no descriptor is issued after the acknowledge
rst_n against a register access        refused, or done once (section 6.1)
=====================================  =========================================================
