Lane placement
==============

Two placements of ``cmd_lane`` decided the lane's RTL structure. Both use the
flow's own stages: floorplan at 54% utilization, taps, power grid, scan swap,
timing-driven global placement with the four chains stitched by location,
then port buffering, repair and detailed placement. Timing is OpenSTA at SS
with placement parasitics, 5% derate, 35 ps uncertainty and an ideal clock,
all modes at once on ``core_clk`` unless a row names a mode.

First placement
---------------

The RTL of the first synthesis, with the registered byte pop, missed by
354 ps. The worst paths all started at the lane cycle counter and ran into the
node update and the write data::

    Startpoint: u_ctrl.cycle[1]$_SDFF_PN0_
    Endpoint: u_datapath.g_weight_bank[1].u_wgt.macro_wdata[126]$_DFF_P_
      ... 10 x MAJx2 (ripple carry of the weight add) ...
                            1464.0   data arrival time
                            -353.7   slack (VIOLATED)

The decode of the 4-bit counter fanned out to every stage select, the mixer
picked its model's operands through a multiplexer in front of each multiplier,
and the update of the last visited node ran select, stretch, product, add,
saturation and merge in the one cycle before the write.

Second placement
----------------

The datapath was restructured: the stage flops act as one-hot strobes, the
mixer's weights and counters shift by one model per cycle so that every
multiply-add reads flops, each node update splits into an operand and product
stage (C10+d) and an add and merge stage (C11+d), and the long adders are
written out as Kogge-Stone prefix adders. Synthesis maps LVT and RVT only, and
placement swaps failing cells to SLVT worst first within a budget of a quarter
of the cells before the last repair.

============================== ================== ==================
Figure                         First placement    Second placement
============================== ================== ==================
Worst setup slack, func        -354 ps            +1.3 ps
Total negative slack           -885 ns            0
Worst setup slack, mbist       not run            +1.3 ps
Worst setup slack, shift       not run            +5,607 ps
Synthesized cells              90,887             72,176
Placed cells (taps aside)      not read           76,297
Standard cell area             not read           9,479 um2
SLVT share of the cells        40% (synthesis)    8.1%
Utilization (report)           not read           55%
Scan chains                    4, 1,746 to 1,747  4, 1,743 to 1,744
============================== ================== ==================

The worst path of the second placement runs from a mixer sum into the squash
stage::

    Startpoint: u_datapath.u_mixer.g_node[7].addend[18]$_DFFE_PP_
    Endpoint: u_datapath.u_squash.probability[93]$_DFF_P_
    worst slack 1.3 ps, total negative slack 0.0 ps

Hold, clock tree, routing and extracted timing were not run. The SRAM macros
have a typical view only, so their figures are estimates.
