=================================================
R39 to R46 1 GHz grade: sign-off of both revisions
=================================================

These are the 1 GHz grade's first whole sign-off runs, one configuration at a
time, on the layouts of R38 with the top's denser mesh. Each ran with
``--record``, so runs/signoff.csv holds the grade's figures.

1 The locked bench's late run
=============================

The first cluster run (R39) failed bench, gatesim, coverage and mutants on
one run of the bank bench, and power and ir on its configuration. The
bench's lines were these::

    run late, seed 12, clk 1000 ps, revision base
    late: input held at the first bit of frames 1 to 64
    [13238000] FAIL bench: stream at bit 23680, past the hold at 23552

The late run holds the input at chosen stream bits and checks that the frames
before them come out. Its sign holds choose frames 6 to 8 and 12 to 14 of a
new schedule, "late enough that the input has not passed them", and arm the
first hold after the schedule and the enable are written on the register
port. That write takes a fixed time on reg_clk, so at 1,000 ps the bank
takes more beats meanwhile and passes frame 6's sign boundary by one beat
before the hold is armed. The bench stops on this check of its own
sequencing, before any comparison with the model. The failure does not
depend on the layout: the RTL fails the same way in the simulator.

A copy of the bench with the sign holds one group later (frames 12 to 14 and
18 to 20), run in the simulator on the RTL, passed at 1,000 ps with 128
frames checked and dematched, and at 1,111 ps with 123 (R41). The copy was
not kept, since the bench is locked for the grade and the RTL is frozen. The
grade's design files run the released plusargs with ``+period_ns=1.0``, so
the late run stays in, and signoff/pending lists it for the cluster and the
top (bench and gatesim) and for every level of the grade (coverage and
mutants, which need every run to pass). The hub's own bench passes every run
at 1,000 ps, but its extra bench is the bank bench, so its coverage and
mutant draws stop on the same run (R40, R43).

The power and ir checks failed because ``[power] workload`` named the bench
run without the period plusarg. The grade's configurations now name
``test=workload,seed=1,period_ns=1.0``.

2 Results
=========

The table gives each run's verdict and main figures. Slack is sign-off's, at
SS for setup and the worst corner and mode for hold.

=====  ======================  ============  =========  =========  =========  ===============
Run    Configuration           Verdict       Setup ps   Hold ps    Power mW   Drop VDD, VSS
=====  ======================  ============  =========  =========  =========  ===============
R39    dm_cluster_1ghz         FAIL          +28.6      +12.7      .          .
R40    dm_hub_1ghz             FAIL          +89.0      +10.8      50.78      0.65%, 0.61%
R42    dm_cluster_1ghz         OPEN          +28.6      +12.7      25.05      0.94%, 0.65%
R43    dm_hub_1ghz             OPEN          +89.0      +10.8      50.78      0.65%, 0.61%
=====  ======================  ============  =========  =========  =========  ===============

R40 ran before the pending rows existed. R42 and R43 left open only the rows
of section 1: 24 of the cluster's checks and 26 of the hub's passed, DRC
among them on the deck's drawn windows (36 of 90 and 36 of 100). The
cluster's drop is 6.61 mV at the composition table (0.94% against 1%), and
the hub's 4.52 mV at a corner-turn memory.
