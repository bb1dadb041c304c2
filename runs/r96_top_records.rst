==============================================
R96 to R103 The 900 MHz tops recorded again
==============================================

Commit 2f240ce placed the top's first buffer of each input at its pin, which
moved the 900 MHz top's setup slack from +133.8 ps to +111.3 ps. In the
first release 1.2 pass that made the top fail its record (R94, record "R84
to R95 Release 1.2, first pass"). These runs build the 900 MHz grade from an
empty folder on the files of commit d0ed404, whose flow and design files
are those of 2f240ce, and at ee9de68, which changes only CI and the core
count of sign-off runs, sign off every 900 MHz configuration in the release's order, and
write the four tops' figures to runs/signoff.csv again. The grade's own
checks (C16), hand-off, model comparison (M11) and mask comparison (V6)
follow. The commands were those of ``make signoff`` with
``THREADS=8 STAGE_THREADS=8 SIGNOFF_THREADS=14``, one step at a time, and
``SIGNOFF_FLAGS=--record`` on the four tops.

1 Runs
======

A recording run cannot be a release run (sign-off refuses ``--record`` with
``--release``), so these runs apply the normal bars, and the tops' record
check writes its figures instead of judging them (not applicable). The
release bars are left to the next ``make release``.

=====  ====================  =======  ========  ========  =======  =========  ================
Run    Configuration         Seconds  Setup ps  Hold ps   IR       Verdict    Record
=====  ====================  =======  ========  ========  =======  =========  ================
R96    dm_cluster            834      +35.5     +10.3     0.85%    PASS       judged, passed
R97    dm_hub                476      +134.7    +7.5      0.58%    PASS       judged, passed
R98    rowan_dm              1,561    +111.3    +14.0     1.88%    PASS       written
R99    dm_cluster_revb       849      +35.4     +10.2     0.85%    PASS       judged, passed
R100   rowan_dm_revb         1,667    +111.3    +14.0     1.88%    PASS       written
R101   dm_hub_round          538      +69.5     +7.7      0.58%    PASS       judged, passed
R102   rowan_dm_round        1,708    +111.3    +14.0     1.88%    PASS       written
R103   rowan_dm_revb_round   1,856    +111.3    +14.0     1.88%    PASS       written
=====  ====================  =======  ========  ========  =======  =========  ================

The verdicts were these::

    SIGNOFF PASS dm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dm_cluster_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dm_hub_round: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rowan_dm_round: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rowan_dm_revb_round: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions gave the figures of the first pass (R92, R93, R95) to the
tenth of a picosecond. Revision B's cluster added 80 cells and moved none,
with 210 nets rerouted. The A1 hub's metal ECO added, moved and resized no
cell and rerouted 350 nets, and the A1 and B1 tops none and 5 nets each.

The table gives the top's recorded figures before and after. The tops of
B, A1 and B1 moved alike.

==========================  ============  ============
Figure of rowan_dm          Before (R73)  After (R98)
==========================  ============  ============
Setup slack at SS           +133.8 ps     +111.3 ps
Hold slack, worst           +8.5 ps       +14.0 ps
Cell area                   1,608.4 um2   1,598.1 um2
Wire length                 171,454 um    170,918 um
Power                       140.2 mW      140.2 mW
==========================  ============  ============

2 A first record, run out of order
==================================

The first recording run of the top (not committed) ran before the
partitions had runs of their own in the build. It failed the levels check
(``fail dm_cluster: no run of its own has judged this GDS``), and its power
and IR figures were the top's own logic alone (3.1 mW, 0.24%) where the
whole bank gives 140.2 mW and 1.88%. It was run again after R96 and R97.
On 8 cores and on 14 it gave the same setup, hold, cell area and wire
figures, so the core count of a sign-off run does not move them.

3 Own checks, hand-off and comparisons
======================================

``make checks`` (C16, 367 s) passed all five checks: 56 chains of 78 to 307
flops shifted, the four-state run after reset, flat setup +27.2 ps and hold
+29.8 ps at SS and hold +10.4 ps at FF, clk insertion 384.2, 291.5 and
243.3 ps and skew 44.4, 28.2 and 23.1 ps at SS, TT and FF over 14,871
registers, 0% SLVT at every level, utilization 54.05% and 52.16% at the
floorplan, the outline 2.999 to 1 and channels of 11.02 um. Against C12 on
the layouts of ab0a35f, flat setup and FF hold are unchanged and the SS
insertion is 0.9 ps shorter.

``make handoff`` (542 s) wrote the views of A, B, A1 and B1, and ``make
compare-models`` (M11, 179 s) passed all twenty runs, both modes of the
four products at their corners: every port of every model lay within 3 ps
of flat timing, the largest difference being 2.7 ps (reg_rdata[8], setup,
SS). This closes the miss of M8, where scan_in[40] differed by 3.2 ps
because its first buffer stood 86 um from the pin; scan_in now differs by
2.4 ps at most. Rowan-DM integration notes, section 3, give the table.

``make compare-masks`` (V6, 257 s) found the 30 layers below M1 of the A1
hub, the A1 top and the B1 top without an XOR shape against their bases::

    a1_dm_hub: MASKS PASS dm_hub: 30 front-end layers without XOR shapes
    a1_rowan_dm: MASKS PASS rowan_dm: 30 front-end layers without XOR shapes
    b1_rowan_dm: MASKS PASS rowan_dm: 30 front-end layers without XOR shapes

The top was built by the flow of R94 and gave its figures, so its picture
stands for this layout too.

.. image:: images/rowan_dm_r94.png
   :alt: Routed 900 MHz top of R94 and R98: four clusters and the hub in a row, top logic in the south strip

4 Time
======

On 14 cores the partitions took 476 to 849 s and the tops 1,561 to
1,856 s, against 636 to 1,021 s and 1,880 to 2,202 s on 8 cores in the
first pass; DRC is most of a top's run (1,547 of R98's 1,561 s). A whole
release, both grades and sixteen configurations, should take about six hours
on this machine at 14 cores.

5 Not run
=========

- These runs are not a release pass: the release bars, the bench at four
  periods, the mask comparison's bad input and the release sums were not
  run, and the 1 GHz grade was not rebuilt.
- No further DRC draw was made on these layouts.
