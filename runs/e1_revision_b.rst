===========================
E1 Revision-B ECO
===========================

Revision B was made as a functional ECO on the routed base cluster of commit
48d5a0b, as the specification's section 7 describes. The RTL patch
(eco/revision_b.patch) changes four lines of the engine. make applies it to
a copy of the RTL, synthesizes that copy as the ECO's reference, and runs
flow/lib/run_eco.tcl on the base cluster's final database.

1 Edits and their cost
======================

Each engine gets 20 inverters: 8 on the window nets, 10 on the head nets and
2 in front of the amp_level registers' D pins. Its count registers' loads
move from field p of the composition table's read data to field 3 - p, on
the buffer nets that already reach the engine. The stage log gives::

    eco: 80 cells added, 0 moved, 0.248 % of 32304

The table compares the ECO's database with its start, from the flow's
extracted reports.

==========================  ==============  ==============
Figure                      Base            Revision B
==========================  ==============  ==============
Cells                       32,304          32,384
Setup at SS                 +23.7 ps        +23.7 ps
Engine loop at SS           +24.8 ps        +24.9 ps
Hold at FF                  +10.8 ps        +10.5 ps
Router markers              0               0
Nets routed again           .               188
Stage time                  .               20 s
==========================  ==============  ==============

The inverters sit outside the loop's cone: the window and head nets come from
the bit FIFO's registers through its select, and amp_level is an output
register. So the loop slack does not move.

2 Checks of the ECO
===================

The sign-off's frozen check against the base cluster's final DEF, run alone
on the ECO of commit 0f315d1, passed with no change of ports, clock tree,
placement, pins, pin order or outline::

    PASS  frozen       6 of 6 items passed
    cells_added 80, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 203

The routed netlist was proved equivalent to the patched RTL by the project's
equivalence job (make equivalence-eco, exit 0). The same job with the base
cluster's netlist against the patched RTL failed, as it must::

    diagnosis: points that differ, with registers paired by name or behaviour (2007):
      amp_level[0], amp_level[1], amp_level[2], amp_level[3] and 2003 more
    diagnosis: suspect: amp_level[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) net _00340_,
      may have to be the complement of the golden's amp_level[0]
    Verdict: NOT-EQUIVALENT (exit 1)

The bank's testbench with the model in revision B passed its 12 runs on the
patched RTL (make bench-revb). Run on the base RTL, its first two runs failed
on the first beat::

    FAIL frame 0 beat 0 lane 5: expected level -3 (amplitude 1, sign 1, gain 8), seen -7

3 Whole runs
============

The whole sign-off runs of revision B are those of the clean-checkout run
(R22 for the cluster, R23 for the top) in the run table.

.. image:: images/dm_cluster_e1.png
   :alt: Routed cluster of revision B
