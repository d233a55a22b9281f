Integration notes
=================

``cmd_top`` is one Pandanus-CMD decoder as you place it on the accelerator die.
It is an L-shaped hard block of 958.176 x 479.088 um in ASAP7, with eight
instances of the hardened lane ``cmd_lane`` (``u_lane0`` to ``u_lane7``) and the
hub logic (dispatcher, collector, pipeline stations and MBIST controller). It
runs from one clock pin at 850 MHz (1.176 ns) and takes scan shift at 100 MHz on
the same pin. The upper-right quarter of its bounding box is left free for the
accelerator's DMA and CRC block, whose stream ports meet the decoder's on the
notch edges.

The present block is top build 7 after its ECO 13, with lane build 11 under
it (the layout of lane build 10, whose views are committed). Top sign-off 14
and top sign-off 15 (by the release bars) and lane sign-off 13 (by the release
bars) on them ended ``SIGNOFF PASS``; ``runs/mbist-start-repair.rst`` records
them. The IR drop, power and clock tables, the MBIST and scan figures and the
known misses below come from those runs. Figures that name an older run (top
sign-off runs 7 to 11 on top builds 4 and 5, lane sign-off run 11 on lane
build 8) describe that build and were not measured again on the present one.
No release has been made. What is still open is listed under `Known misses`_.

.. image:: img/cmd_top_routed.png
   :width: 100%

The routed top of build 7 after its ECO 13, drawn from that database. The notch is the empty upper-right quarter, the hub sits right of
the inner corner, and the station buses run in the bottom channel, the middle
channel and the column beside the hub.

Outline
-------

The block's DEF and the sign-off runs give the die as its bounding box. The L is
made by blockages over the notch, so an abstract that you derive from the DEF
must keep them.

======================================== =======================================
Item                                     Value
======================================== =======================================
Bounding box                             958.176 x 479.088 um (459,051 um2)
Notch (upper-right quarter)              x 479.088 to 958.176 um,
                                         y 239.544 to 479.088 um
Placement and M7 to M9 blockage          the whole notch
M1 to M6 blockage                        from 0.1 um inside the notch edges
                                         (x 479.188 um, y 239.644 um)
Signal layers                            M2 to M7 (M1 carries rails only)
Supply layers                            M1 and M2 rails, M7 straps, M8 and M9
                                         mesh
Lane outline                             152.28 x 226.53 um, orientation R0
Horizontal channels                      11.88 um (bottom channel and middle
                                         channel)
Vertical channels                        5.83 to 7.99 um between lanes, 11.88 um
                                         beside the hub
======================================== =======================================

The lanes stand at fixed origins. The lower arm holds lanes 0, 1, 2, the hub,
lane 6 and lane 7, and the upper arm holds lanes 3, 4 and 5.

======== ===================== =====
Instance Origin (um)           Arm
======== ===================== =====
u_lane0  (2.160, 11.880)       lower
u_lane1  (160.704, 11.880)     lower
u_lane2  (318.816, 11.880)     lower
u_lane6  (643.248, 11.880)     lower
u_lane7  (803.520, 11.880)     lower
u_lane3  (2.160, 250.290)      upper
u_lane4  (162.432, 250.290)    upper
u_lane5  (322.704, 250.290)    upper
======== ===================== =====

The hub occupies the lower-arm slot from x = 482.976 um to lane 6. The top
routes signals on M7 over the lanes, and its M8 and M9 supply mesh covers 45%
of each layer over the whole L. Plan chip-level wires around the block, not
over it.

Pins
----

Every signal pin is on one of three edges. The bottom edge is y = 0. The
notch's vertical inner edge is x = 479.088 um and carries ``s_axis``. The
notch's horizontal inner edge is y = 239.544 um and carries ``m_axis``. The
M5 pins are 0.024 x 0.5 um and the M4 pins 0.5 x 0.024 um, each touching its
edge. Bit 0 of every bus is the first pin in the direction of increasing x or
y. The pins below are read from the routed DEF of top build 5, whose pins are
identical to those of top build 4.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 8 34

   * - Port
     - Dir
     - Width
     - Side
     - Layer
     - Pin centres (um)
   * - ``clk``
     - in
     - 1
     - bottom
     - M5
     - x 492.972
   * - ``rst_n``
     - in
     - 1
     - bottom
     - M5
     - x 494.892
   * - ``bist_start``
     - in
     - 1
     - bottom
     - M5
     - x 496.812
   * - ``bist_sel``
     - in
     - 6
     - bottom
     - M5
     - x 498.732 to 508.332, 1.92 pitch
   * - ``bist_done``
     - out
     - 1
     - bottom
     - M5
     - x 510.252
   * - ``bist_pass``
     - out
     - 1
     - bottom
     - M5
     - x 512.172
   * - ``bist_fail``
     - out
     - 1
     - bottom
     - M5
     - x 514.092
   * - ``bist_fail_addr``
     - out
     - 8
     - bottom
     - M5
     - x 516.012 to 529.452, 1.92 pitch
   * - ``scan_en``
     - in
     - 1
     - bottom
     - M5
     - x 531.372
   * - ``scan_in``
     - in
     - 36
     - bottom
     - M5
     - x 32.604 to 845.484, in groups of four along the edge (see
       `Scan shift`_)
   * - ``scan_out``
     - out
     - 36
     - bottom
     - M5
     - 1.92 um right of the matching ``scan_in`` bit
   * - ``s_axis_tdata``
     - in
     - 64
     - notch, vertical edge
     - M4
     - y 240.012 to 264.204, 0.384 pitch
   * - ``s_axis_tvalid``
     - in
     - 1
     - notch, vertical edge
     - M4
     - y 264.588
   * - ``s_axis_tlast``
     - in
     - 1
     - notch, vertical edge
     - M4
     - y 264.972
   * - ``s_axis_tready``
     - out
     - 1
     - notch, vertical edge
     - M4
     - y 265.356
   * - ``m_axis_tdata``
     - out
     - 64
     - notch, horizontal edge
     - M5
     - x 484.956 to 599.868, 1.824 pitch
   * - ``m_axis_tkeep``
     - out
     - 8
     - notch, horizontal edge
     - M5
     - x 601.692 to 614.460
   * - ``m_axis_tid``
     - out
     - 5
     - notch, horizontal edge
     - M5
     - x 616.284 to 623.580
   * - ``m_axis_tuser``
     - out
     - 1
     - notch, horizontal edge
     - M5
     - x 625.404
   * - ``m_axis_tlast``
     - out
     - 1
     - notch, horizontal edge
     - M5
     - x 627.228
   * - ``m_axis_tvalid``
     - out
     - 1
     - notch, horizontal edge
     - M5
     - x 629.052
   * - ``m_axis_tready``
     - in
     - 1
     - notch, horizontal edge
     - M5
     - x 630.876
   * - ``VDD``, ``VSS``
     - inout
     - 1
     - over the whole L
     - M9, M8
     - the mesh straps (see `Power`_)

What each port does is given in the Interface document (section Top ports).
Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
loading 4 fF, and each signal port has a buffer between the pin and the logic.

Lane abstract
~~~~~~~~~~~~~

You do not place the lanes yourself, but the top's database holds each of them
as the abstract of lane build 10 (the committed views, which lane build 11
wrote again byte for byte), and the chip's LVS and DRC see the lane's GDS under
it.

=================== ==========================================================
Item                Lane build 10
=================== ==========================================================
Size                152.28 x 226.53 um
Signal pins         all on the bottom edge, M5, 0.024 x 0.54 um
Pin groups (x, um)  feed 26.7 to 66.1, ``rst_n`` 68.9, ``clk`` 71.8, output
                    74.7 to 87.2, BIST 90.0 to 115.0, scan 117.9 to 125.6
Supply pins         ``VDD`` and ``VSS`` on M6, 42 straps each
Obstructions        M1 to M6 over x 1.08 to 151.20 um, y 0 to 225.851 um
Routing layers      M1 to M6
=================== ==========================================================

Note that the obstructions follow the lane's own routing and reach 36 nm higher
in lane build 8 than in build 5, and 36 nm lower in lane build 10 than in
lane build 8. The top must therefore be routed against the
abstract of the lane build that you take, and the lane's LEF and GDS must come
from the same build.

Timing models
~~~~~~~~~~~~~

``make handoff`` delivers two Liberty models of each level at each corner,
one for ``func`` and one for ``shift``. ``VIEW`` is ``slow`` (SS), ``typical``
(TT) or ``fast`` (FF). The hand-off writes the top's models and the lane's shift
models from the routed database and its sign-off run's parasitics, with one
corner loaded and no driving cell on ``clk``. The lane's func models are its
committed views.

=========================== ===== ===========================================
File                        Mode  Scan pins in the model
=========================== ===== ===========================================
``cmd_top_VIEW.lib``        func  hold on ``scan_in`` only, no arc on
                                  ``scan_en``
``cmd_top_shift_VIEW.lib``  shift setup and hold on ``scan_en`` and every
                                  ``scan_in`` bit, clock to ``scan_out``
``cmd_lane_VIEW.lib``       func  no arc on ``scan_en``
``cmd_lane_shift_VIEW.lib`` shift as for the top
=========================== ===== ===========================================

In ``shift`` the constraints hold ``scan_en`` at 1 on the scan flops only. The
clock gates, whose test enable is ``scan_en``, therefore pass the clock, and
the arc on ``scan_en`` is its check at those gates. The top's shift models are
written over the lane's shift models. The hand-off fails if a shift model lacks
an arc on any scan pin.

Load the models of the mode that you time, one corner in each session. The
func and shift models of a level hold the same cell, so never load both. Time
``func``, and a scan capture cycle, with the func models at 1.176 ns. Time
``shift`` with the shift models and a 10 ns clock on ``clk``, which checks your
paths to ``scan_en`` and ``scan_in`` and from ``scan_out`` against the block's
arcs. Those paths must stay within the 4 ns shift budget of `Port budgets`_.
There is no ``mbist`` model. An ``mbist`` run with the func models times the
BIST pins as in ``func``, which has not been compared with the block's
``mbist`` constraints.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and no power domain. You feed it
through bumps on M9. The grid is built as follows.

====== ======================================== ========== =====================
Layer  Use                                      Width      Pitch of a VDD and
                                                           VSS pair
====== ======================================== ========== =====================
M1, M2 rails along the rows of the hub and      0.018 um   0.54 um (two rows)
       channels
M7     straps over the whole L, joined to each  0.544 um   10.8 um
       lane's M6 straps by via arrays
M8, M9 mesh, M9 vertical                        1.8 um     8 um
====== ======================================== ========== =====================

The DEF gives the M8 and M9 straps and the row rails as the ``VDD`` and
``VSS`` pins. On M9, where the bumps land, the ``VSS`` straps are centred at
x = 2.1 + 8n um and the ``VDD`` straps at x = 6.1 + 8n um, and they end at the
notch.

The IR-drop figures assume bumps on a 50 um pitch for each rail, the two rails
staggered by half a pitch, each bump a 16 um pad that joins every strap of its
rail below it. ``VDD`` bumps are centred at (12.5 + 50i, 12.5 + 50j) um and
``VSS`` bumps at (37.5 + 50i, 37.5 + 50j) um, and no bump is placed over the
notch. That gives 145 ``VDD`` and 121 ``VSS`` bumps, modelled as 2,610 and
2,178 feed points (``scripts/power_sources.py`` writes them from the routed
database). If your bump plan differs, the top's feed points must be changed to
match it and the IR drop analysed again.

The specification shares the 3% static IR-drop limit per rail as 2.0% for the
top grid and 1.0% inside a lane, in ``func`` and ``mbist``. The power and drop
figures rest on the specification's SRAM power (4 mW per 256x128 and 3 mW per
64x256 macro), so they are estimates.

============ ====== ================= ================= ===== ======================
Level        Mode   VDD               VSS               Limit Run
============ ====== ================= ================= ===== ======================
top          func   1.85% (12.9 mV)   1.72% (12.1 mV)   2.0%  top sign-off 14
top          mbist  1.85% (12.9 mV)   1.72% (12.1 mV)   2.0%  MBIST power variant
                                                              on top ECO 13
lane         func   0.26% (1.8 mV)    0.28% (1.96 mV)   1.0%  lane sign-off 13
lane         mbist  0.25% (1.77 mV)   0.32% (2.22 mV)   1.0%  MBIST power variant
                                                              on lane build 11
============ ====== ================= ================= ===== ======================

The top's worst drop lies over ``u_lane4`` on ``VDD`` and over ``u_lane6`` on
``VSS``. Added to the lane's worst drop, it comes to 2.10% on ``VDD`` and 2.00%
on ``VSS`` in ``func``, within the 3%. The block draws 469.1 mW at TT on the
bench's workload in ``func`` (top sign-off 14). The top's own cells take
9.0 mW of it, and each lane counts with the 57.5 mW of lane sign-off 13.
The MBIST variant on top ECO 13 gave 468.4 mW, counting every lane at that
functional power as well, although a lane draws 51.9 mW over the march (MBIST
variant on lane build 11).

Clock
-----

The clock enters at ``clk`` on the bottom edge, right below the first trunk
buffer (``clk_trunk_buffer_0``, a ``BUFx24``). The trunk runs along the
channels with a buffer at least every 100 um and a tap (``clk_lane_tap_k``) in
front of each lane's clock pin. The top's registers are delayed so that they
arrive with the lanes' registers. There is no clock generator, divider or
multiplexer inside, and no asynchronous domain.

Treat the block as a clock sink whose registers see the edge at the insertion
delays below, and balance the chip's registers that drive and take the streams
and the BIST and scan pins to that arrival. The port budgets in `Port budgets`_
count from the mean arrival at the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 36 11 11 11 31

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Mean arrival at the top's 5,198 registers
     - 790.4 ps
     - 598.2 ps
     - 483.8 ps
     - top sign-off 14
   * - Skew of the top's registers
     - 98.4 ps
     -
     -
     - top sign-off 14
   * - Port registers from that mean (limit 58.8 ps)
     - 34.4 ps
     - 26.3 ps
     - 21.9 ps
     - top sign-off 14
   * - Clock slew (limit 60 ps)
     -
     - 54.5 ps
     -
     - top sign-off 14
   * - Lane clock pins (tap outputs)
     - 599.7 to 622.2 ps
     -
     - 320.2 to 360.8 ps
     - clock tree stage of top build 5, on estimated wires (not measured
       again on top build 7)
   * - Mean register arrival from a lane's clock pin
     - 281.4 ps
     - 216.9 ps
     - 179.6 ps
     - views of lane build 10 (committed)
   * - Lane clock latency in the lane's own sign-off
     - 350.3 ps
     - 254.5 ps
     - 202.6 ps
     - lane sign-off 13
   * - Skew of a lane's registers
     - 72.0 ps
     -
     -
     - lane sign-off 13
   * - Lane clock slew (limit 60 ps)
     -
     - 58.4 ps
     -
     - lane sign-off 13

The lane's own sign-off drives its clock pin from a ``BUFx2``. The lane's views
leave that driver out, and the top's tree is balanced to the views' arrival
after each lane pin.

Across both levels, flat timing (``make flat-timing``) on the netlists and
parasitics of top sign-off run 7 (top build 4) and lane sign-off run 11
measured the arrival at every register and SRAM clock pin in ``func``, and
the table below describes build 4. On top build 5 (sign-off run 9) the same
measurement gave the arrivals from 724.7 to 926.3 ps at SS (mean 860.1 ps,
lane groups up to 84.1 ps from the top's mean) and from 441.4 to 617.8 ps at
FF (mean 545.5 ps, up to 99.1 ps). On top sign-off run 11 it gave 724.6 to
925.8 ps at SS (mean 859.9 ps, up to 83.3 ps) and 441.4 to 618.3 ps at FF
(mean 545.4 ps, up to 99.3 ps). On top sign-off 14 and lane sign-off 13
(flat timing 6) it gave 708.2 to 918.0 ps at SS (mean 840.5 ps, up to 79.4
ps) and 440.8 to 599.1 ps at FF (mean 533.4 ps, up to 81.4 ps).

================================== ====================== ======================
Group                              SS                     FF
================================== ====================== ======================
Top registers                      768.2 to 860.0 ps      468.3 to 551.6 ps
Mean of each lane's registers      820.1 to 869.0 ps      513.3 to 582.5 ps
SRAM clock pins                    717.4 to 783.7 ps      446.9 to 538.3 ps
All 61,089 sinks                   717.4 to 906.5 ps      446.9 to 606.9 ps
Skew over all sinks                189.1 ps               160.0 ps
Largest lane group offset          73.5 ps                90.9 ps
================================== ====================== ======================

The SRAM clock pins lead their wrapper registers on purpose, because the
macros' hold is met by that lead. In that session the lanes' registers arrived
21 to 70 ps after the top's mean at SS and 22 to 91 ps after it at FF, so the
chip's registers that talk to the block directly should be balanced to the
top's mean, not to the lanes.

Reset
-----

``rst_n`` is active low and synchronous. Every control flop resets through its
data input, because ASAP7 has no scan flop with an asynchronous reset, and the
block has no reset synchroniser. Drive ``rst_n`` from a register clocked by the
same clock, so that both edges meet the 530 ps input budget. Hold it low for at
least 16 cycles, the specification's minimum, which covers the reset pipeline
below and drains every station and output word in flight.

The first clock edge that samples ``rst_n`` low is edge 0. The reset then
spreads from the pins to the lanes as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Logic
     - Reset register
     - Reset from edge
   * - ``s_axis_tready`` and the ``m_axis`` port slice
     - the pin itself
     - 0
   * - Hub (dispatcher, collector, MBIST controller)
     - ``u_reset_pipe.hub_rst_n``
     - 1
   * - Stations of lane ``k``
     - ``u_reset_pipe.g_lane[k].g_stage[1]`` and ``g_stage[2]``
     - 2 and 3
   * - Lane ``k``
     - the lane's own ``lane_rst_n``
     - 4

``s_axis_tready`` stays low while the hub or any lane is in reset and for four
cycles after, and ``m_axis_tvalid`` is low. A reset discards every open block,
queued word and MBIST result and returns the configuration registers to their
defaults. The SRAM contents are kept, which is harmless because a block open
clears the slot's words. Note that the bench holds ``rst_n`` for the 16 cycles
and checks an access in the first cycle after reset, but the reset has not been
tested against a chip-level reset controller.

Modes
-----

The block has three modes, each timed with its own constraints
(``constraints/cmd_top_func.sdc``, ``cmd_top_mbist.sdc`` and
``cmd_top_shift.sdc``, which share ``cmd_top_common.sdc``).

===== ============ ========= ============================================ ========================================
Mode  SDC clock    Period    Held in the constraints                      How you enter it
===== ============ ========= ============================================ ========================================
func  ``core_clk`` 1.176 ns  ``scan_en`` = 0, BIST controller idle        release ``rst_n`` with ``scan_en`` low
mbist ``core_clk`` 1.176 ns  ``scan_en`` = 0, SRAMs on the collars        a rising edge on ``bist_start``, or a
                                                                          configuration packet that writes
                                                                          BIST_START
shift ``scan_clk`` 10.0 ns   ``scan_en`` = 1 at the scan flops' SE pins   raise ``scan_en`` and run ``clk`` at
                                                                          100 MHz
===== ============ ========= ============================================ ========================================

The constraints hold ``mbist`` on the output of the BIST controller's
``bist_en`` register, which hands the SRAMs to the collars. Each lane follows it
through its own ``bist_active`` register once it has drained.

Functional operation
~~~~~~~~~~~~~~~~~~~~

After reset, send packets on ``s_axis`` and take decoded words on ``m_axis``
as the Interface document describes. Both follow the AXI4-Stream handshake and
are registered at the pins. Keep ``scan_en`` and ``bist_start`` low. You can
leave ``bist_sel`` at any value.

Memory test
~~~~~~~~~~~

The MBIST controller tests all 48 SRAMs at once with March C- (a solid and a
checkerboard background) at 850 MHz. You start it in one of two ways.

* Pulse ``bist_start`` high for at least one cycle. The controller takes a
  rising edge, so the pin must have been seen low for a cycle before, and a
  level held high through reset does not start a test.
* Send a configuration packet with a write to BIST_START (address 0x10). The
  shortest is a header beat of 0x0000_0000_0008_0003 (kind 3, length 8) and
  one beat of 0x0000_0000_0000_0010 with ``s_axis_tlast``. The test starts
  after the packet.

The lanes stop as soon as the controller takes the start, which for a pin start
is one edge after the edge that samples ``bist_start`` high. A BIST_START write
is taken when its packet is applied, after every packet ahead of it, so a start
with a bounded latency needs the pin. ``s_axis_tready`` falls between packets,
at the end of the packet in flight or at the ``tlast`` of the BIST_START packet,
and stays low for the whole test. A block whose last nibble has issued when its
lane stops completes. Every other open block ends with an empty ``m_axis`` word
that has ``m_axis_tuser`` set, a block whose open is still queued produces no
word, and every queued word except a configuration word is dropped. A start by
pin or by BIST_START while another start is pending or a test runs is ignored,
and only a test that a BIST_START write started sends a report word. The
bench's pin-started test took 5,235 cycles from start to ``bist_done`` (6.2 us
at 850 MHz) against the specification's 8,000 (bench run ``test=mbist_pin``,
function checks at commit ``da13c89``).
That run starts the test in mid-traffic and also counts the wait for the packet
in flight. The gate-level MBIST run
(``tests/bist_gatesim/run_bist_gatesim.py``, zero delay at the core period) on
the final netlists of top build 7 after ECO 13 and lane build 11 passed a
start by pin in 5,213 cycles and a start by packet in 5,214.

====================== ==== ============================================================
Pin                    Dir  Use
====================== ==== ============================================================
``bist_start``         in   start on a rising edge
``bist_sel``           in   macro select, 6 x lane + bank (banks 0 to 2 are the counter
                            banks, 3 to 5 the weight banks), 48 to 63 select nothing
``bist_done``          out  high from the end of the test until the next start
``bist_pass``          out  high with ``bist_done`` when no macro failed
``bist_fail``          out  fail flag of the selected macro
``bist_fail_addr``     out  first failing address of the selected macro, in march order
====================== ==== ============================================================

After ``bist_done`` rises, read each macro by setting ``bist_sel`` and waiting
32 cycles, after which ``bist_fail`` and ``bist_fail_addr`` hold the selected
macro's result while ``bist_sel`` and ``bist_done`` stay unchanged. A macro
that passed, or a select of 48 or more, reads 0 on both pins. The 64-word weight
banks report a 6-bit address with zeros above. A test started by a
configuration packet also sends one report word on ``m_axis`` with
``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tkeep`` = 0xFF, kind 1 in bits
63:56 and the 48 fail flags in bits 47:0 (bit 6 x lane + bank).

After the test ``s_axis_tready`` rises again, and every slot must be opened
again with a block open. The macro instance and address width behind each
``bist_sel`` code are in the *MBIST address map* (section Macro map).

Scan shift
~~~~~~~~~~

The block has 36 scan chains. Chains 4k to 4k+3 run through lane ``k`` and
chains 32 to 35 through the hub. Each chain is a straight path of ``SDFH``
scan flops from ``scan_in[i]`` to ``scan_out[i]``, with only buffers and
inverters between the top's pins and the lane's. To shift, hold ``scan_en``
high and clock ``clk`` at 100 MHz (10 ns), with every scan port inside the 4 ns
shift budget. The clock gates' test enable is tied to ``scan_en``, so every
register is clocked, and the SRAM chip enables are held low while ``scan_en``
is high. Because ``rst_n`` acts through the flops' data input, it does not
disturb the shift.

Each ``SDFH`` flop passes its inverted output on, so a chain with an odd number
of inversions delivers the complement of the bit that you shifted in. In this
build those are the chains of odd length.

========== ========== =================== =================== ======= ==========
Chains     Through    ``scan_in`` x (um)  ``scan_out`` x (um) Length  Inverts
========== ========== =================== =================== ======= ==========
0 to 3     u_lane0    32.604 to 44.124    34.524 to 46.044    1,744,  chain 3
                                                              1,743
4 to 7     u_lane1    191.148 to 202.668  193.068 to 204.588  same    chain 7
8 to 11    u_lane2    349.260 to 360.780  351.180 to 362.700  same    chain 11
12 to 15   u_lane3    151.692 to 163.212  153.612 to 165.132  same    chain 15
16 to 19   u_lane4    311.964 to 323.484  313.884 to 325.404  same    chain 19
20 to 23   u_lane5    472.236 to 483.756  474.156 to 485.676  same    chain 23
24 to 27   u_lane6    673.692 to 685.212  675.612 to 687.132  same    chain 27
28 to 31   u_lane7    833.964 to 845.484  835.884 to 847.404  same    chain 31
32 to 35   hub        533.292 to 544.812  535.212 to 546.732  1,300,  34 and 35
                                                              1,299
========== ========== =================== =================== ======= ==========

In each lane, chains 0 to 2 hold 1,744 flops and chain 3 holds 1,743 (lane
build 11). The hub's chains 32 and 33 hold 1,300 and chains 34 and 35 hold
1,299 (top build 7). Every chain lies within 10% of its level's mean. One load of the
longest chain takes 1,744 cycles, or 17.4 us at 10 ns. The scan flush
(``make scan-flush``) shifted a pattern through all 36 chains of the final
netlists of top build 7 after ECO 13 and lane build 11 and passed, with these lengths and
inversions. The first and last flop of each chain and the way to the full
order are in the *Scan chains* document.

Only shift is constrained at 100 MHz. A capture cycle with ``scan_en`` low is
timed as ``func`` at 1.176 ns. No ATPG pattern set has been generated or
simulated for this block. After scan, apply a reset of at least 16 cycles
before functional use, because the shift leaves pattern data in every flop.

Port budgets
------------

Top level
~~~~~~~~~

The top's input and output delays are set by interface and mode in
``constraints/cmd_top_common.sdc``. They count from the mean clock arrival at
the top's own registers (790.4 ps at SS in top sign-off 14). A budget is the
time the path outside the block may take, so a stream input must reach its pin
within 530 ps of the clock edge at that mean, and a stream output leaves the
block 530 ps for the wire and the receiving register's setup. The minimum delay
is 0 ps on every port. Data that you drive into the block must therefore not
change before the reference edge, and a register that takes the block's
outputs must need no hold time beyond that edge.

================== ======================================================= ============== ========
Interface          Ports                                                   func, mbist    shift
================== ======================================================= ============== ========
Input stream       ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,  530 ps         4,000 ps
                   ``s_axis_tready``
Output stream      ``m_axis_*``                                            530 ps         4,000 ps
Reset              ``rst_n``                                               530 ps         4,000 ps
BIST               ``bist_start``, ``bist_sel``, ``bist_done``,            600 ps         4,000 ps
                   ``bist_pass``, ``bist_fail``, ``bist_fail_addr``
Scan               ``scan_in``, ``scan_out``                               hold only      4,000 ps
================== ======================================================= ============== ========

In ``func`` and ``mbist`` the constraints time only hold on the scan pins, and
setup from ``scan_in`` and to ``scan_out`` is a false path there. With
``scan_en`` held at 0, ``scan_in`` reaches only the unselected scan inputs of
the chains' first flops, and nothing outside reads ``scan_out`` in those modes.
For the same reason the sign-off lists ``scan_in`` as a static crossing in
``func`` and ``mbist`` (``signoff/cmd_top.toml``). ``scan_en`` itself is a
constant in ``func`` and ``mbist``. In ``shift`` it is held at 1 on the scan
flops alone, and its budget is checked at the clock gates' test enables and the
SRAMs' chip enables.

The sign-off tool names one register whose arrival is nearest the mean as the
reference of every port delay. In top sign-off run 9 it was
``u_collect.g_slot[31].buffer[38]$_DFF_P_/CLK`` at SS,
``g_link[6].u_out_station.g_slice[0].u_slice.skid_data[6]$_DFFE_PP_/CLK`` at TT
and ``g_link[0].u_feed_station.g_slice[0].u_slice.out_data[26]$_DFFE_PP_/CLK``
at FF.
A flat session reads the lanes' registers as well, whose insertion would move
that mean onto a lane register. Flat timing therefore finds the top register
nearest the top's own mean and counts the budgets from it, as the top's
sign-off does.

The worst slack on each interface, from the worst path of each endpoint in
top sign-off run 9, shows how much of each budget is left. Setup is given for
``func`` and ``mbist``, which agree, and for ``shift`` on the scan pins, whose
setup is a false path in the other two modes. Hold is the worst of all three
modes. The table was not read again for run 11. There the top's worst setup
is +20.0 ps and its worst hold +2.7 ps, so no interface is under those, and
the hold cells of ECO 9 lifted the six ``scan_in`` bits that failed in run 9.
The thin hold margins on ``bist_sel`` and ``m_axis_tready`` mean that your
outside minimum delay must stay at or above 0 ps.

================== ================== ====================== ==================== =====================
Interface          Setup at SS        Setup path             Hold (worst corner)  Hold path
================== ================== ====================== ==================== =====================
``s_axis`` inputs  +102.8 ps          ``s_axis_tlast``       +21.6 ps (FF)        ``s_axis_tdata[7]``
``s_axis_tready``  +298.8 ps          output                 +140.6 ps (FF)       output
``m_axis`` outputs +376.8 ps          ``m_axis_tuser``       +38.3 ps (FF)        ``m_axis_tdata[38]``
``m_axis_tready``  +39.9 ps           into the output slice  +20.9 ps (FF)        into the output slice
``rst_n``          +18.5 ps           into the output slice  +29.6 ps (FF)        ``hub_rst_n``
BIST inputs        +181.9 ps          ``bist_start``         +12.9 ps (FF)        ``bist_sel[5]``
BIST outputs       +171.5 ps          ``bist_done``          +130.4 ps (FF)       ``bist_fail_addr[2]``
``scan_in``        +5,413.4 ps        ``scan_in[23]``        -21.7 ps (FF), run 9 ``scan_in[2]``
                   (shift)
``scan_out``       +5,365.8 ps        ``scan_out[12]``       +40.1 ps (FF)        ``scan_out[35]``
                   (shift)
================== ================== ====================== ==================== =====================

Lane
~~~~

One budget set holds for all eight lane instances, because every lane port is
a flop at the lane's edge and the top places a pipeline station in the channel
next to every lane's pins. The budgets are in
``constraints/cmd_lane_common.sdc`` and count from the mean clock arrival at the
lane's own registers. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF.

=========== ================= ================= ================= =================
Mode        Input delay, max  Input delay, min  Output delay, max Output delay, min
=========== ================= ================= ================= =================
func, mbist 300 ps            0 ps              300 ps            0 ps
shift       4,000 ps          0 ps              4,000 ps          0 ps
=========== ================= ================= ================= =================

In lane sign-off run 11, the lane's port registers lay within 6.9 ps of the
lane's mean at SS. The worst port slacks were +399.1 ps for input setup
(``feed_valid``, SS), +8.6 ps for input hold (``scan_in``, FF), +607.9 ps for
output setup (``scan_out``, SS) and +43.5 ps for output hold (``bist_res``,
FF).

SRAM timing models
------------------

Both SRAM macros (``fakeram_256x128`` for the counter banks and
``fakeram7_64x256`` for the weight banks) have a typical Liberty view only.
The constraints therefore derate their delays by 10% (0.90 early, 1.10 late) and
their setup and hold checks by 10% at every corner. Every lane path that starts
or ends at a macro, the flat timing across both levels and the SRAM clock
arrivals above are therefore estimates. The lane's worst setup path (+4.3 ps,
in the decoder) and worst hold path (+8.2 ps at FF, squash into mixer) in lane
sign-off run 10 touch no macro. The top's own sign-off sees the lanes only
through their Liberty views, whose port paths start and end at flops, so its
slacks do not go through the macros. Power and IR drop rest on the
specification's macro power and are estimates as well.

Known misses
------------

Both levels are signed off: top sign-off 14 and 15 and lane sign-off 13
ended ``SIGNOFF PASS``, and flat timing across both levels passes in every
mode (flat timing 6: setup +3.2 ps at SS inside the lanes, hold +0.3 ps at
FF). What remains is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Item
     - Figure
     - Run
     - What it means for you
   * - Release
     - No release has been made. A release needs one whole ``make release``
       from a clean checkout. No release run has reached its end; the present
       lane and top were signed off by separate runs, one after another, in
       one build folder.
     - release runs 1 to 4 (``runs/release-1.0.rst``), top sign-off 14 and 15
     - Views written by ``make handoff`` from lane build 11 and top build 7
       after ECO 13 are signed off but not released. No sign-off run judges
       the shift models, since the top's sign-off times ``shift`` over the
       lane's func views.
   * - Thin hold margins
     - The worst hold at FF is +2.6 ps at the top, and +0.3 ps flat, inside
       the lanes.
     - top sign-off 14, flat timing 6
     - Keep your minimum input delays at or above the budgets.
   * - Size check
     - The locked limits plan 52,000 lane cells and 28,000 top cells, twice
       the requirements' estimates, so the size check is looser than the
       requirement.
     - lane sign-off 13, top sign-off 14
     - None for placement. The outline is fixed.
   * - MBIST power of the top
     - The top's MBIST variant counts each lane at its functional 57.5 mW, not
       its 51.9 mW over the march.
     - MBIST variant on top ECO 13
     - The MBIST drop is overstated, not understated.
