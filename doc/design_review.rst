======================
Rowan-DM design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each finding below was shown with a concrete failing case. The
table gives the case, its severity, the fix now in the specification, and the
test or run that covers it. Test names are runs of the top-level testbench
(+test=NAME) unless another check is named.

1 Findings
==========

The findings of the first review are listed first, then those of the second.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frames 4c to 4c+3 all went to cluster c. At k = 220, 48 link words had
       to cross one link in 32 cycles while three links idled, so the bank
       reached about 10.7 levels per cycle.
     - critical
     - Frame f goes to cluster f mod 4, engine (f div 4) mod 4. Each link has
       an 8-word FIFO, so a link carries one frame per 32 cycles.
     - workload: k = 245, input never stalled, FIGURE levels_per_cycle at
       least 16 (16.0 measured)
   * - DR-2
     - A hand count of the direct loop from the SS tables gave about 1,620 ps
       with setup, derate and uncertainty, against 1,111 ps.
     - critical
     - One product per boundary, compares as carry-outs of the product trees,
       count-only terms and renormalization shifts a cycle ahead for all four
       choices, next state formed in parallel. The specification holds the
       loop budget (section 3.1), and the loop may use SLVT within the cap.
     - loop slack at SS recorded at every placement run (runs/)
   * - DR-3
     - Counts (50, 30, 20, 0) with R = 701 gave the truncation remainder 1 to
       the empty top level, and C = 700 chose it, so its count wrapped.
     - major
     - Q = 1024 above the highest level with a nonzero count, so empty levels
       get empty sub-intervals. Composition words that do not sum to 128 or
       have fewer than two nonzero counts are refused.
     - exhaust and oversize, registers (refused words), model check (both
       revisions)
   * - DR-4
     - The frame credit returned at frame done, so an engine could hold five
       frames in the corner turn: 160 words for 128.
     - major
     - Credits return when the mapper sends the frame's last beat. That bounds
       a cluster at 16 slots of 8 words, and bounds the payload buffer.
     - RTL assertions in the corner turn and payload buffers, in workload,
       backlog and starve
   * - DR-5
     - The first edge under reset closed an idle engine's clock gate, so the
       flops behind it kept their power-up values.
     - major
     - The gate enable is active or word offered or rst.
     - four-state run after reset (make check-xcheck); core_reset with few
       frames issued
   * - DR-6
     - rst_n alone cleared the clk side of the register handshake. A write
       issued during the reset was acknowledged and never written, and with
       nothing pending the last access was replayed.
     - major
     - rst_n is captured into reg_clk. The reg side ends a request in flight
       with reg_error and holds new ones until the release.
     - port_reset: write, read and COMP writes in flight, nothing pending, and
       an access in the first cycle after the release
   * - DR-7
     - The top's registers were clocked one partition tree early, about 250 ps
       of skew against 100 ps.
     - major
     - The top's registers hang on a branch whose latency is the partition pin
       delay plus the partitions' insertion delay.
     - flat insertion delay and skew script at every corner (after clock tree)
   * - DR-8
     - The drop along the partitions' M6 pin straps was counted at neither
       level, up to 1.7% uncounted.
     - major
     - The top's M7 strap pitch is fixed in its floorplan script, and each
       partition's IR run is fed only at those landings.
     - each partition's ir check with sources at the M7 landings
   * - DR-9
     - fec_ready and syn_valid stayed high for two edges after rst_n fell, so
       two beats were transferred and dropped in reset.
     - minor
     - Both are blocked at the top one cycle before the hub sees rst, and
       released one cycle after (see DR-13 for how the block is timed).
     - core_reset: rst_n between edges in mid-traffic
   * - DR-10
     - Utilization counted before the scan swap gave 54% for a real 58%.
     - minor
     - Utilization is counted at the floorplan after the swap, with taps.
     - floorplan check script in CI
   * - DR-11
     - The first ten payload bits reach C from the shadow, so inverters on the
       shift-in alone left the initial code point uncomplemented. A 10-bit
       interval starting at 1023 would not mirror.
     - minor
     - The bit FIFO's output, after padding, feeds both the shadow and the
       shift-in. R is 11 bits and starts at 1024.
     - revision-B bench against the model's revision B (make bench-revb);
       equivalence of the ECO (make equivalence-eco, and equiv and rtl in the
       revision-B sign-off)
   * - DR-12
     - Composition (127, 1, 0, 0) with k = 7: payloads 118 and 119 both gave
       the high amplitude in position 9, so no dematcher could separate them.
     - major
     - The interface document, section 3.5, defines the legal k of a
       composition by a lower bound of the information any of its sequences
       consumes (k = 2 here, 235 for 32 of each). The model has a dematcher.
     - model check: round trip in both revisions; every bench frame within
       the bound is dematched
   * - DR-13
     - rst_n falling 650 ps after an edge pulled fec_ready low at about
       700 ps, inside the encoder's setup window, and the reg side's busy
       flop could clear while the acknowledge flop missed the reset.
     - major
     - rst_n is captured asynchronously but acts only through flops of the
       receiving clock: the port block is a register, and the handshake
       sides see each other's reset through synchronizers.
     - core_reset (fec_ready and syn_valid low from the third edge);
       crossings check at sign-off
   * - DR-14
     - A composition written while a frame with the old k waited in a buffer
       paired one frame's k with another composition.
     - major
     - A RATE or COMP write to a busy entry (selected, or used by a frame in
       flight) is refused. BUSY_LO and BUSY_HI show free entries.
     - registers: writes to busy and free entries during traffic
   * - DR-15
     - A 2 ns rst_n after a write left both toggles at 1, and the clk side
       repeated the write after the reset values loaded.
     - major
     - Four-phase handshake. After either reset the clk side takes no request
       until it has seen the reg side in reset and then idle.
     - port_reset: rst_n pulses shorter than a clk period at nine points of
       a write's handshake; reg_reset: reg_rst_n before each edge of a read

2 Speed grade at 1 GHz
======================

The plan's 1 GHz grade was reviewed against its budgets and the grade's
limits before the grade's first run. The table gives the four findings in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The loop cone's SLVT share rested on an uncounted 2,000 cells an
       engine, 27% of a 30,000-cell cluster for four engines, against a cap of
       about 7,500 cells shared with every other path that loses 111 ps.
     - major
     - The cones were counted in the released layout (about 7,200 cells an
       engine, 4,500 of them failing at 1,000 ps). LVT repair comes first, and
       SLVT is then swapped by slack within 1,800 cells an engine and 400
       elsewhere.
     - R38 (cone count, trial placement, SLVT per engine and stage); SLVT
       share per partition and top in the own checks (C8)
   * - DR-17
     - A link stage would add a register to the frozen RTL, so the top's
       equivalence and the frame latency that the bench expects would fail,
       while the flat worst path was expected at about -87 ps.
     - major
     - No RTL change. The released flat report put the worst path (+23.7 ps)
       inside a cluster, and every path through a partition pin had at least
       203 ps, about 92 ps at 1,000 ps. The partitions close their own paths,
       and the links keep the released repeaters.
     - flat timing of the grade at SS and FF in the own checks (C8)
   * - DR-18
     - With the 900 MHz memory powers the grade's top would read about 1.99%
       where the plan's own scaling gives 2.09%, and a grid change would be
       sized on a kind run.
     - major
     - The grade's limits scale the memory powers with the clock (1.34 mW and
       3.89 mW). The grade's top mesh on M8 and M9 is twice as dense.
     - IR checks of dm_cluster_1ghz, dm_hub_1ghz and rowan_dm_1ghz (R42 to
       R44)
   * - DR-19
     - The memory views give 218 ps at every corner while the cells are 1.36 to
       1.48 times slower at SS than at TT, so a memory path could lose about
       87 ps, more than the hub's expected margin.
     - minor
     - Every path slack launched or captured at a memory is marked as an
       estimate, and the grade's list gives each memory's worst setup and
       hold at SS with the derate used.
     - make memory-paths; Rowan-DM integration notes, section 8

3 Testbench at other clock ratios
=================================

The grade's first sign-off showed a fault of the testbench that the review
had not found. It is kept here in the same form. The late run as it now
stands is described in Rowan-DM testbench, section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The late run's sign holds were armed after the enable's register write
       returned, with the input free. The write's acknowledge takes seven
       reg_clk cycles, in which the bank took 7 beats at 1,111 ps and 9 at
       1,000 ps, one more than the 8 before the first hold, so the bench
       stopped on its own sequencing check at 1,000 and 800 ps.
     - major
     - The input is held before the enable, as for the payload holds, and
       each hold releases it. Every hold and check of the run is kept.
     - make bench-periods (every run of the bank's and the hub's design
       files at 800, 1,000, 1,111 and 1,250 ps); make late-bad-inputs; R52

4 Metal revision 1
==================

The table gives the four findings on metal revision 1 and its spare cells
in the same form. The design that follows from them is described in Rowan-DM
specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Rounding makes a constant bit of the level table live. Bits 7:5 of
       level_table[0] are 0 for every gain in the base, and rounded, the
       entry is 32 for g = 252 to 255. Without that flop in the netlist the
       patch would need a spare flop.
     - major
     - The synthesis keeps constant registers, so level_table[0][5] and its
       lane inputs stand in the netlists of both grades. The patch drives its
       D through a load-and-hold select.
     - the netlists of both grades hold level_table[0][5] and its lane
       inputs; rounding (gains 252 to 255 at amplitude 0 with both signs,
       tests/cases/rounding.svh); equivalence of the ECO against the patched
       RTL
   * - DR-22
     - Evenly spread groups cannot hold the patch near its nets, and the
       weakest sizes of the first trial were too slow on the level table's
       path.
     - major
     - A field of arithmetic spares over the level table, sized from the
       trial's own use and at drive 1 or more, on top of an even field. The
       base is frozen only after the trial ECO is routed and timed at both
       grades.
     - the trial's run records; the spare-use report of the hub's ECO
       (build/.../round/dm_hub/reports/eco.spares.rpt)
   * - DR-23
     - The decrement's borrow chain lands at the end of the deepest path of
       the level table.
     - major
     - Per-bit select, each bit of m XORed with r' OR its lower bits. The
       hold of r' is formed from the gain, and the trees run in parallel.
       The slack is read on each grade's spare base (scripts/level_paths.tcl).
     - timing of the round configurations at both grades; rounding at
       g = 4 for amplitude 0 and g = 204 for amplitude 2
   * - DR-24
     - An exception in the [frozen] table would let an added, moved or
       resized cell pass as a metal-only change.
     - minor
     - No exception in [frozen], which keeps base_layers, pins, outline and
       clock_tree.
     - the [frozen] check of each round configuration
