Top placement
=============

The top level was placed three times against abstract views of the lane
(LEF and a slow Liberty view written from the placed lane). The flow's stages:
ORFS synthesis with the lane as a hardened cell, the L-shaped floorplan with
the notch blocked on M1 to M9, taps in the channels, the power grid (M7 joining
the lanes' M6, M8 and M9 on a 50 um bump pitch), the scan swap, then global
placement, port buffering, repair and detailed placement. Timing is OpenSTA at
SS with placement parasitics, 5% derate, 35 ps uncertainty and an ideal clock.

First placement
---------------

Against views written from the lane's first placement, every lane input
missed by about 5.5 ns::

    Startpoint: scan_in[16] (input port clocked by core_clk)
    Endpoint: u_lane4 (rising edge-triggered flip-flop clocked by core_clk)
                           -5782.54 -4641.54   macro clock tree delay
                                    -5544.52   slack (VIOLATED)

``write_timing_model`` had traced the lane's unbuffered clock net to every
flop and counted 5.8 ns of insertion. Views written before the clock tree now
drop their clock-tree-path arcs, so the top times the lane with an ideal clock
as it times itself. The rerun missed by 224 ps on the MBIST result select,
whose eight inputs return over long wires from all lane slots; the controller
now registers them at the hub before the select.

Second and third placement
--------------------------

The second placement added the top's scan stage (5,193 scan flops, four chains
of 1,298 to 1,299) and still used the old lane views. The third used views of
the lane's second placement, whose outline is 152.3 x 226.5 um, so the die is
966.8 x 483.4 um.

============================== ================ ===================
Figure                         Second           Third
============================== ================ ===================
Worst setup slack, func        -444.9 ps        -78.2 ps
Total negative slack, func     -20.6 ns         -206 ps
Worst setup slack, mbist       -444.9 ps        -78.2 ps
Worst setup slack, shift       +5,315 ps        +5,276 ps
Placed cells (taps aside)      21,101           23,918
Standard cell area             3,338 um2        3,653 um2
SLVT share                     0%               0%
============================== ================ ===================

In the third placement the only failing endpoints are three top ``scan_out``
ports in ``func`` and ``mbist``, fed by the chains of the upper-arm lanes::

    Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[12] (output port clocked by core_clk)
         300.0   300.0 ^ u_lane3/scan_out[0] (cmd_lane)
         ... three buffers over about 450 um to the bottom edge ...
                 689.2   data arrival time
                 -78.2   slack (VIOLATED)

The budget of every top port in ``func`` and ``mbist`` is 0.53 ns, scan outputs
included, so the 450 um from the upper arm to the bottom edge, after the lane's
300 ps, does not fit. Every functional path meets. The lane's scan outputs
need a stronger drive at the lane's edge or an M7 route with wider repeater
spacing; this stays open.

Fourth placement
----------------

Against the old lane views, the second placement's worst paths were the
hub-side station slices: the placer had put them next to their lanes, up to
350 um from the collector and dispatcher with which they close their
handshakes in the same cycle, so each loop crossed that wire twice (-445 ps).
The placement now finds the slices whose registers reach the dispatcher,
collector or MBIST controller without a register, starts them with the
controller in tiles at the hub, keeps each lane-side slice together beside its
lane's pins, and repairs timing once more after legalisation. The fourth
placement used that script with the views of the lane's second placement.

============================== ===================
Figure                         Fourth
============================== ===================
Worst setup slack, func        -41.8 ps
Total negative slack, func     -66.1 ps
Worst setup slack, mbist       -41.8 ps
Worst setup slack, shift       +5,312 ps
Placed cells (taps aside)      23,919
Standard cell area             3,654 um2
SLVT share                     0%
Scan chains                    4, 1,298 to 1,299
============================== ===================

The failing endpoints are still upper-arm lane scan outputs to top ports in
``func`` and ``mbist``, within the -59 ps target of this stage. The flow's own
figure, which times every mode at once on ``core_clk`` with ``scan_en`` free,
is -104 ps on scan-enable pins that every sign-off mode holds by case analysis.

Hold, clock trees, routing and extracted timing were not run.
