Top closure on lane build 8
===========================

Top sign-off run 7 (top build 4 after ECO 5, lane build 8 under it) failed on
routing and signal slew, and flat timing failed setup at SS. Each miss had its
own cause, and every fix that could be justified went into one top build,
build 5, on lane build 8's abstract.

Stale lane abstract
-------------------

The 7 spacing markers of run 7 lay between four top wires and lane 2's top
edge, where lane build 8's obstructions reach 36 nm higher than lane build 5's,
around which top build 4 had been routed. The top's stages already depended on
the lane's LEF and slow Liberty, but the ECO stage had taken the newer abstract
into the routed database instead of stopping. The ECO stage now compares the
lanes' master in the routed database (size, pins and obstructions) with the LEF
that the top's sign-off names, and stops when they differ
(``flow/top/lane_check.tcl``). On top build 4 it stopped on ``route.odb``,
which holds lane build 5's abstract, and passed on the ECO 5 database. Top
build 5 was then built from synthesis on lane build 8's views. No keep-out band
was added inside the lane's edge, since that needs a lane rebuild of its own;
the specification says what the top may assume there (Floorplan, Lane outline).

Signal slew
-----------

Sign-off read 0.459 ns at SS against the 0.32 ns limit on 37 pins, although
placement and global route had passed every pin. 22 of them hung on the
placement stage's BUFx4 corner buffers, each at the end of 175 to 200 um of
channel wire with no repeater, for example::

    _30742_/B  net11687  driver top_waypoint_3311687 BUFx4_ASAP7_75t_SL at (473.6 5.9)
               load at (503.0 176.3), 199.7 um away
    _22203_/A2 net12249  driver top_waypoint_59512249 BUFx4_ASAP7_75t_SL at (640.4 7.6)
               load at (829.0 11.1), 192.1 um away

9 more were loads of ``u_mbist_ctrl.select_q[1]``, an x1 scan flop with 10
loads over 92 um. The placement estimate had thus fallen short of the extracted
slew by up to 43% on long unrepeated wires. ``scripts/station_spacing.tcl``
gives the best repeated wire of each channel layer at SS: BUFx12f on every
layer, every 75 um on M2 and M3, 100 um on M4, 125 um on M5 and 150 um on M6
and M7. Build 5 therefore:

- puts BUFx12f at the channel corners in place of BUFx4;
- repairs slew with a 25% margin (a target of 0.24 ns) and a repeater at least
  every 100 um (M4's spacing) at placement, after the clock tree and at global
  route, so that the select register's fan-out is buffered like any other net.

At placement the repair found 1,711 slew misses and 1,704 long wires (379 and
360 in build 4) and inserted 4,447 buffers in 1,919 nets (883 in build 4). On
the globally routed database of build 5 no driver has a load more than
100.7 um away; the 20 nets beyond 100 um are BUFx12f repeaters at 100.2 to
100.7 um.

Build 5 to global route
-----------------------

The clock tree stage of build 5 is top clock tree 3 and its global route top
groute 15 in the table of runs.

================================ ================= =================
Figure                           Build 4           Build 5
================================ ================= =================
Placed cells                     22,900            24,644
Hold buffers after the tree      1,027             1,854
Setup at SS after the tree       +0.7 ps           -11.2 ps (-24.4)
Setup at SS, global route        -120.6 ps         -87.5 ps
  after its repair               +8.4 ps           -1.3 ps (-3.2)
Hold at FF, global route repair  +12.0 ps          +10.6 ps
Overflow                         0                 0
================================ ================= =================

Setup at global route came within 1.3 ps of its target, which the threshold
voltage ECO on the routed wires covers, so detailed routing went ahead.

Detailed route, ECO and sign-off run 8
--------------------------------------

Detailed routing of build 5 ended with no marker after 32 passes in 70 minutes (12,263
markers after the first, build 4 had 12,108; top route 4). The threshold
voltage ECO (top ECO 6) lifted setup at SS from -0.2 ps to +5.8 ps on the extracted wires and found no
pin over its slew limit at SS, but hold at FF stayed at -23.2 ps:
8 endpoints were below 0 ps after its swaps, 100.7 ps short of the 2 ps floor
in all, on paths whose cells had no same-outline twin that kept the routed
access points.

Top sign-off run 8, on that database with lane build 8, was stopped in DRC to
free memory for the ECO below. Every other check had run:

- setup +5.8 ps at SS (func and mbist) and +5.37 ns in shift;
- no pin over the slew limit at any corner, so the pending row for slew had
  nothing left under it;
- routing passed every rule, so the pending row for the stale abstract had
  nothing left under it;
- LVS, IR drop, power, clocks, macros, placement, grid, gatesim, equivalence,
  coverage, mutants and the constraint checks passed;
- hold failed at FF in all three modes, -21.7 ps on 6 endpoints (-61.7 ps in
  all), every one from a scan_in port into a lane's scan_in pin, for example::

      fail hold/func/FF: -0.021717 ns (at least 0), scan_in[2] to u_lane0/scan_in[2];
      6 of 10921 endpoints miss, by 0.06168 ns in all

- crossings failed in func and mbist: with its setup false-pathed there,
  scan_in counts as an asynchronous input, and its 32 paths into the lanes
  needed an entry. They are listed as a static crossing in func and mbist,
  with the case analysis on scan_en as the reason, and the check then passed
  (``signoff run --only crossings`` on the same netlist).

The scan_in paths to lanes 0, 1 and 7 run from the bottom edge's pins through
the port buffer and one or two hold buffers straight to the lane's pin, and the
lane's fast view asks 126.5 ps of hold at its scan_in pin. At global route
the worst hold at FF of the whole top was +10.6 ps, and the route stage's
extraction read -32.4 ps on the worst of these paths, so the extracted wires
took at least 43 ps from it. The 12 ps hold margin at global route does not
cover such a gap. A hold margin on the scan inputs at global route is the fix
for the next top build.

Hold buffers on the routed top
------------------------------

``flow/top/hold_buffers.tcl`` puts HB1xp67 delay cells in front of the
endpoints that the swaps leave under 0 ps at FF (top ECO 7). Each cell takes the room of
the fill cells next to its endpoint, and only the changed nets lose their
wires, so the decap cells elsewhere stay where they are. On build 5 it added
12 cells (three in front of ``u_lane0/scan_in[2]``, two each in front of
``u_lane1/scan_in[2]`` and ``u_lane7/scan_in[1]``, one each in front of four
other lane scan inputs and two BIST pipe registers), and the estimate lifted
every endpoint: worst hold at FF +0.4 ps, setup at SS unchanged at +8.2 ps.
The detailed routing of their 20 nets still passed over the whole top. A first
run was killed for memory beside sign-off run 8. Run alone, it left 384
markers after the first pass (15 minutes) and 343 after the second, then
stopped on a pin of the scan_en tree without an access point (DRT-1231), took
that net's wires off and started again at 361 markers. It was stopped after 34
minutes, since no sign-off run could have followed in this session. The step
stays in the flow, off by default (``TOP_ECO_HOLD_BUFFERS``).
Flat timing reference and scan pins
-----------------------------------

``make flat-timing`` on top ECO 5 with lane build 8 failed setup at SS in func
and mbist by -34.7 ps on 20 endpoints (-348.0 ps in all). A session of
func at SS with 25 endpoints listed, run again with the constraints of commit
``42c49be``, gave the same 20:

========================================================== ======= =========
Endpoint                                                   Slack   Class
========================================================== ======= =========
``u_lane4/u_feed_slice.skid_data[14]/SI``                  -34.7   top to lane
``u_m_axis_slice.out_data[23]/D``                          -28.2   top to top
``u_m_axis_slice.out_data[25]/D``                          -27.0   top to top
``u_m_axis_slice.out_data[24]/D``                          -24.7   top to top
``u_m_axis_slice.out_data[28]/D``                          -23.7   top to top
``u_m_axis_slice.out_data[27]/D``                          -22.8   top to top
``u_m_axis_slice.out_data[29]/D``                          -21.3   top to top
``u_m_axis_slice.out_data[30]/D``                          -19.2   top to top
``u_m_axis_slice.out_data[26]/D``                          -18.4   top to top
``u_dispatch.s_axis_tready/D``                             -18.2   top to top
``u_lane4/...u_collar.address_data[0]/SI``                 -16.4   top to lane
``u_m_axis_slice.out_data[18]/D``                          -15.1   top to top
``u_m_axis_slice.out_data[19]/D``                          -13.0   top to top
``u_m_axis_slice.out_data[20]/D``                          -13.0   top to top
``u_m_axis_slice.out_data[17]/D``                          -12.6   top to top
``u_m_axis_slice.out_data[16]/D``                          -12.5   top to top
``u_m_axis_slice.out_data[15]/D``                          -10.2   top to top
``u_m_axis_slice.out_data[22]/D``                           -7.7   top to top
``u_m_axis_slice.out_data[60]/D``                           -6.1   top to top
``u_m_axis_slice.out_data[21]/D``                           -3.3   top to top
========================================================== ======= =========

The worst path shows the cause of both classes::

    Startpoint: scan_in[17] (input port clocked by core_clk)
    Endpoint: u_lane4/u_feed_slice.skid_data[14]$_DFFE_PP_
     28.9    0.7  894.0 ^ u_lane2/u_ctrl.g_slot[2].u_queue.entry[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            530.0 1424.0 v input external delay
     34.1    4.3 1941.0 v u_lane4/u_feed_slice.skid_data[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
           -16.1 1906.3   library setup time
                  -34.7   slack (VIOLATED)

The port budgets counted from a register inside lane 2, at 894.0 ps. The
constraints take the register nearest the mean clock arrival of every register
that the session sees. In the top's sign-off the lanes are abstracts, so that
mean is the top's own (782.3 ps at SS), but a flat session also sees the lanes'
55,848 registers, whose mean (823.5 ps over all 61,041) moved the reference
111.7 ps later. Every path from an input port therefore started 111.7 ps late.
The 18 top-to-top endpoints are the output slice and the dispatcher's ready
register behind the stream inputs.

The two top-to-lane endpoints are SI pins of the first flops of lane chains,
reached only from scan_in. In func and mbist the constraints hold scan_en at 0,
so those pins are never selected, but the scan flop's Liberty has a setup check
on SI without a condition, and the timer checks it.

Two fixes followed, with no budget changed:

- ``scripts/flat_timing.tcl`` finds the top register nearest the top's own mean
  arrival with a probe clock before it reads the constraints, and the
  constraints count the budgets from it (``::top_reference_pin``). The session
  writes the register into its report.
- The top's constraints false-path setup from the scan_in ports and to the
  scan_out ports in func and mbist, with the case analysis on scan_en as the
  reason. Hold stays checked on both.

The lanes' registers stand up to 73.5 ps from the top's mean arrival at SS,
but no failing path depended on it: once the reference was the top's, the
paths between the top and the lanes had 489.7 ps (top to lane) and 745.9 ps
(lane to top) of setup left. The trunk taps were therefore left balanced to
the lanes' mean register arrival.

The same netlists and parasitics (top ECO 5, lane build 8), timed with the new
script and constraints in func at SS:

============ ========== ========== ========== ==========
From/to      Endpoints  Violating  WNS (ps)   TNS (ps)
============ ========== ========== ========== ==========
top to top   10,390     0          +11.5      0
top to lane  367        0          +489.7     0
lane to top  107        0          +745.9     0
lane to lane 120,945    0          +4.3       0
============ ========== ========== ========== ==========

Hold at SS was +2.4 ps (top to top, ``bist_sel[4]`` into
``u_mbist_ctrl.select_q[4]``). The report names the reference:
``g_link[7].u_feed_station.g_slice[0].u_slice.skid_data[18]/CLK``, 0.0 ps from
the top's mean of 782.3 ps, the register that top sign-off run 7 also chose.

Sign-off run 9 and flat timing on build 5
-----------------------------------------

Top sign-off run 9 judged the database of the threshold voltage ECO, with the
crossing entry and lane build 8 under the top. It ended ``SIGNOFF FAIL`` on
hold alone::

    FAIL  slack        42 of 45 items passed, 660 s
        fail hold/func/FF: -0.021717 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]; 6 of 10921 endpoints miss, by 0.06168 ns in all
    PASS  electrical   19 of 19 items passed, 657 s
    PASS  routing      6 of 6 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 4096 s
    FAIL  record       11 of 16 items passed, 0 s
    SIGNOFF FAIL cmd_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The record check compares with the figures recorded from top sign-off run 7
on build 4 (cell area 4,536 against 4,055.9 um2, wire length, hold and the two
new exceptions), which a new build is expected to move.

``make flat-timing`` on run 9's netlists and parasitics, with lane sign-off
run 10's, passed setup at SS in every mode (+4.3 ps, inside the lanes) and
failed hold at FF in every mode by -30.4 ps on 9 endpoints (-106.3 ps in all).
Six are the SI pins of the lane chains' first flops behind the same scan
inputs, 5 to 9 ps worse than the top's sign-off sees at the lane pins. The
other three are BIST command registers of lane 2 (``bist_en_q`` -2.4 ps,
``bist_cmd_data_q`` -0.1 ps), fed from the top's BIST pipe, which the top's
sign-off passes with the lane abstract. The budgets counted from
``g_link[5].u_bist_pipe.g_stage[0].data_q[12]``, 0.0 ps from the top's mean of
486.8 ps at FF. The top scan flush passed on build 5's netlist (36 chains),
and so did the five gate-level MBIST runs (``runs/bist-gatesim.rst``).

======================================= ================== ==================
Figure                                  Build 4, run 7     Build 5, run 9
======================================= ================== ==================
Setup at SS, func and mbist             +11.5 ps           +5.8 ps
Hold at FF                              +2.1 ps            -21.7 ps (6 paths)
Pins over the slew limit at SS          37 (0.459 ns)      0
Routing markers                         7                  0
DRC                                     pass               pass
IR drop, VDD and VSS                    1.85%, 1.73%       1.85%, 1.73%
Port skew at SS                         28.6 ps            37.2 ps
Clock slew at TT                        46.9 ps            38.5 ps
Flat setup at SS                        -34.7 ps           +4.3 ps
Flat hold at FF                         +2.1 ps            -30.4 ps
======================================= ================== ==================

Not done: the next top build with a hold margin on the scan inputs at global
route, a keep-out band inside the lane's edge, and a whole ``make signoff``
from a clean checkout. The flat setup of build 4 passed only after the
reference and the scan exception changed, so the -34.7 ps above is the old
script's figure.

Hold cells with a flat margin (top ECOs 8 and 9)
------------------------------------------------

Flat timing read hold 5 to 9 ps worse at the lane chains' first flops than top
sign-off read at the lane pins in front of them, and failed three of lane 2's
BIST command registers behind pins that the top passed. ``hold_buffers.tcl``
now lifts a lane's input pin to 12 ps at FF and any other endpoint to 2 ps,
with up to five HB1xp67 cells an endpoint, and adds a cell only while the
endpoint keeps 30 ps of setup at SS. It runs after the swaps by default.

Top ECO 8 started from build 5's ``route.odb``. After the same swaps as ECO 6,
18 endpoints were under their floor (16 lane pins: the scan inputs of lanes 0,
1 and 7, and ``bist_en``, ``bist_cmd_*`` and ``bist_res_sel[1]`` of lanes 2
and 5), and 27 cells went in::

    eco 04:48:43 hold buffers:   hold_eco_1 before u_lane0/scan_in[2]: -24.6 to -12.9 ps at ff
    eco 04:48:46 hold buffers:   hold_eco_19 before u_lane2/bist_en: 6.6 to 18.0 ps at ff
    eco 04:48:48 hold buffers: 27 inserted, hold at ff 0.4 ps, setup at ss 8.2 ps

The router again passed over the whole top with the old wires in place. It
stopped on the same scan enable pin in its third pass (DRT-1231), took that
net's wires off, and started again. This time it ran to its end: 773, 700 and
690 markers in the passes that rip up every net, then 352, and 345 for the
last sixteen passes. 343 of them are spacing markers between clock nets and
the M1 and M2 rails, held to the tree's non-default rule of double spacing,
192 of them on the outputs of the collector's packing clock gates. The other
2 are M2 shorts on the cell in front of lane 2's ``bist_res_sel[1]``. None of
these stood in the route stage's own routing. The extracted result timed well
(setup +5.6 ps at SS, hold +2.4 ps at FF, +18.3 ps at SS), but a routing check
by sign-off (``--only routing``, stopped after 12 minutes) found 23 more
markers in the strips it had finished. They were width and end-of-line markers
on M3 in the collector and corner spacing on M5 at x = 366 um. Moving the
shorted cell and routing its four nets again would have meant another pass
over the same wires, so that repair was stopped in its first routing pass.

Top ECO 9 made the same swaps and the same 27 cells in the same places, then
took the wires off every net and kept the guides, so that the router started
as the route stage had. It ended with no marker after 29 passes in 58 minutes
(12,444, 2,453, 1,772, 260, 119, 44 and so on to 1 in the twelfth pass and 0
in the last), against 32 passes and 70 minutes for the route stage. The wire
length stayed at 752,277 um (752,322 um before). On its own extraction::

    eco 07:29:53 hold buffers: detailed routing left 0 violations
    eco 07:30:52 saved, extracted: setup at ss 20.0 ps (total 0.0 ps), hold at ff 2.7 ps, hold at ss 20.3 ps

Setup came out 14 ps better than the route stage's wires gave after the same
swaps, since the critical feed station nets were routed again too.

=========================== ============== ============== ==============
Figure                      ECO 6 (swaps)  ECO 8          ECO 9
=========================== ============== ============== ==============
Hold cells                  0              27             27
Router markers              0              345 (2 shorts) 0
Setup at SS, extracted      +5.8 ps        +5.6 ps        +20.0 ps
Hold at FF, extracted       -23.2 ps       +2.4 ps        +2.7 ps
Hold at SS, extracted       +18.5 ps       +18.3 ps       +20.3 ps
=========================== ============== ============== ==============

Sign-off runs 10 and 11 on ECO 9
--------------------------------

Top sign-off run 10 judged ECO 9's database with the pending row for hold at
FF still in place. Its slack group found no miss left under that row::

    FAIL  slack        45 of 46 items passed, 787 s
            fail pending/hold/*/FF: nothing fails under the pending row cmd_top:slack:hold/*/FF: remove the row

Every group before it had passed. The row was removed, and run 10 was stopped
there so that run 11 could start at once with the same database.

``signoff run signoff/cmd_top.toml --record`` (run 11), on the same database
with lane build 8 under the top, ended::

    PASS  slack        45 of 45 items passed, 677 s
    PASS  lvs          7 of 7 items passed, 1104 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  routing      6 of 6 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 3134 s
            note: the deck ran on 922 of the die's 4608 windows; --seed draws others
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cmd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst hold at FF is +2.7 ps inside ``g_link[5].u_bist_pipe``. The own
checks then ran on its netlists and database: ``make flat-timing`` with lane
sign-off run 11 passed in every mode (flat timing: PASS), the top scan flush
passed on all 36 chains, and the bump and floorplan checks passed. Flat hold
at FF rose from -30.4 ps to +2.7 ps, and its worst endpoints now lie in the
BIST pipes and in ``u_lane4/bist_res_sel_q[1]``::

     session  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  clk min  clk mean  clk max   skew  offset  time s  verdict
     func_SS        4.3        0.0      0      20.3       0.0      0    724.6     859.9    925.8  201.2    83.3     310     PASS
     func_FF      246.7        0.0      0       2.7       0.0      0    441.4     545.4    618.3  177.0    99.3     321     PASS

================================ ============== ==============
Figure                           Run 9          Run 11
================================ ============== ==============
Verdict                          SIGNOFF FAIL   SIGNOFF PASS
Setup at SS, func and mbist      +5.8 ps        +20.0 ps
Hold at FF                       -21.7 ps       +2.7 ps
Hold at SS                       +18.7 ps       +20.3 ps
Port skew at SS                  37.2 ps        37.3 ps
Clock slew at TT                 38.5 ps        38.2 ps
Placed cells                     28,682         28,709
Cell area                        4,536 um2      4,537.6 um2
Router's wire length             752,322 um     752,277 um
Power, func                      470.4 mW       470.4 mW
IR drop, worst rail              1.85%          1.85%
Flat setup at SS                 +4.3 ps        +4.3 ps
Flat hold at FF                  -30.4 ps       +2.7 ps
================================ ============== ==============

Not done: a whole ``make signoff`` from a clean checkout, which a release
needs.
