===================================================
R11 to R16 Cluster drop, scan enable and first pass
===================================================

These runs took the cluster from its open IR drop (R06) to its first whole
SIGNOFF PASS (R16). On the way the engine's RTL gained the named nets of the
revision-B ECO (commit 4d5b124), and the top's M7 pitch was halved.

1 Static drop (R11 to R13)
==========================

In R06 the drop built up at the payload buffers flush with the east core
edge. The sign-off's current file showed the path: each buffer's current left
through M5 straps into two M6 straps, and these carried about 2.8 mA each
west over 1.6 um to the nearest M7 landing at x = 78.9 um::

    M6 78.84 23.577 -> M6 80.461 23.577   2.826e-03 A
    M6 80.461 23.577 -> M6 81.811 23.577  1.540e-03 A

At 1.32 ohm/um this is about 6 mV, half the drop. The rest arose in the
memories' M4 supply pins between M5 straps. Each run below was made with
``--only power,ir`` and the cluster's own feed points.

=====  ===========================================  ==============  ==============  =====================
Run    Change                                       VDD             VSS             Worst instance
=====  ===========================================  ==============  ==============  =====================
R06    core straps, M7 pitch 10.8 um                2.39%           2.19%           east payload buffer
R11    memory M5 pairs every 1.35 um                1.72%           1.83%           east payload buffer
R12    and M7 pitch 5.4 um                          1.02%, 7.1 mV   pass            composition table
R13    memory M5 pairs every 0.96 um                0.86%, 5.99 mV  0.59%, 4.12 mV  composition table
=====  ===========================================  ==============  ==============  =====================

R11 and R12 were trials on the working tree. R13 is commit 8c3e89a. The
finer M7 pitch gives every memory a landing within 2.7 um, and the denser M5
pairs shorten the sideways path in the M4 pins. The composition table is now
the worst instance, with 14% in hand.

2 Scan enable slew (R14)
========================

The first whole run on the new grid (R14, commit 8c3e89a) ended SIGNOFF FAIL
with 26 checks passed and one failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 15 pins over; worst g_engine[1].u_engine.range_width[6]$_DFFE_PP_/SE
                 0.3422 ns (at most 0.32), rebuffer16/A 0.3418 ns (at most 0.32)

The 15 pins are the loads of one inverter of the scan enable's tree. The flow
reported no slew violation, because scan_en is under case analysis in both
modes and its nets are constant, so neither repair nor the flow's reports look
at their slew. With the case lifted, the routed database showed 340 ps. The
placement stage had built the tree with INVx4 and INVx8, and the repairs of
the clock stage had shrunk them to INVx1.

The placement and clock stages now raise every buffer and inverter of the
scan enable's tree to size 4 and hold them as dont_touch (commit 0f315d1).
The worst slew of the cluster is then 196 ps.

3 Port rows at the top (R15)
============================

The top was routed again on the 5.4 um M7 pitch (R15, a trial) and the router
left one short::

    violation type: Short
        srcs: net:fec_data[81] net:net2204
        bbox = (433.7280, 62.9010) - (433.7600, 154.2190) on Layer M7

The short runs the full height of the hub. The buffers of the fec and syn
ports stood in the strip, the top's only rows, so 260 nets ran over the hub
and back on M7, where the finer grid now takes a quarter of the tracks. The
top now has 26 rows in the margin above the hub for those buffers. The fec
nets cross the margin on short straight wires, and the route has no marker.

4 First pass (R16)
==================

R16 (commit 0f315d1) took 15 minutes and ended SIGNOFF PASS with 27 checks
passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: 12403 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 160 of 6543 compare points rest on 20000 random cycles
    SIGNOFF PASS dm_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table compares it with R06.

==========================  ==============  ==============
Figure                      R06             R16
==========================  ==============  ==============
Setup at SS                 +13.5 ps        +25.1 ps
Hold, worst                 +12.0 ps        +10.8 ps
Static drop, VDD            2.39%           0.86%
Worst slew                  .               196 ps
Power                       22.7 mW         22.6 mW
Mutants, all draw           25 of 30        26 of 30
Coverage, lines, branches   .               100%, 100%
==========================  ==============  ==============

The worst setup path is now a port path (cfg_req to cfg_wdata_q[10]). The
engine loop has +28.5 ps in the flow's extracted report of the same database.
The rtl check proves all but 160 of 6,543 compare points, the engines' code
registers, which rest on random simulation as the check states.

.. image:: images/dm_cluster_r16.png
   :alt: Routed cluster of R16
