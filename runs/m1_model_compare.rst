=====================================================
M1 Hand-off timing models against the flat bank
=====================================================

The bank's hand-off models (rowan_dm_ss, _tt and _ff.lib of each revision)
were written from the routed top and its partitions' views, and had never
been timed against the flat bank. Each was also written from functional
constraints alone, and the model writer leaves out every exception that ends
at a port, so the bounds on scan_in, scan_out, rst_n and reg_rst_n had no
place in them.

Cause and fix
=============

A model's arcs start at the bank's clk pin and hold the block's own tree, and
the port budgets of the bank's constraints count from the register nearest
the mean clock arrival, which a model cannot see. The hand-off therefore
gains one constraints file for each model (rowan_dm_ss.sdc beside
rowan_dm_ss.lib), written from the bank's constraints of the mode on the
flat bank of the revision at that corner. Each budget is moved to the pin by
the reference register's early or late arrival, and each bound that ignores
the clock latency becomes one bound per port, moved by the latency of the
register at its far end. The functional models have no hold arc on scan_in,
so shift models at SS and FF were added, written from the shift constraints
with shift views of both partitions.

``make compare-models`` times each port's worst setup and hold slack on the
model under its file and flat under the bank's constraints, and fails when
the two differ by more than 3 ps, when a port has a slack on one side only,
or when a report line is not understood.

Results
=======

The first comparison measured the moved bounds from the clock's source and
put the ports under them 3 to 5 ps off. Measured from the bank's clk pin,
which is where the model's arcs begin, every port agreed. The table gives the
largest difference of each group over both revisions, modes and corners.

=======================  ========  =============
Ports                    Before    After M1
=======================  ========  =============
fec_data, fec_valid      .         -0.4 ps
fec_ready, syn_*         .         -1.1 ps
reg_* inputs, outputs    .         -0.9 ps
rst_n, reg_rst_n         3 to 5    -0.2 ps
scan_in, scan_out        3 to 5    -2.3 ps
=======================  ========  =============

The flat slack of an output includes a credit for the clock path that the
launching register shares with the reference register, up to 18.9 ps at SS in
functional mode and 51.2 ps on scan_out in shift mode. The model cannot hold
it, so flat slack is compared less that credit, and the model is the more
pessimistic by that amount.

The comparison was seen to fail on the base SS model with the late arc of
fec_ready made 20 ps slow (``make model-slow-arc``)::

    compare_models: setup fec_ready model 189.1 ps, flat 229.7 ps less 18.9 ps credit: -21.7 ps
    compare_models: FAILED, 1 ports outside 3 ps or unmatched

It also failed on an unreadable report line and on a missing file. The TT
models and their constraints were written but not compared, since only SS
and FF are signed off.
