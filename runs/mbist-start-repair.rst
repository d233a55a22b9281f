MBIST start, status report and shift timing repairs
===================================================

Simulation at the ports of both levels and a reading of the constraints found
four defects that change RTL, constraints or flow. The repairs went into one
new top build from synthesis (top build 7). The lane's netlist did not change,
so lane build 11 is lane build 10 built again from the repaired RTL's netlist.

Defects and repairs
-------------------

* A BIST_START packet left ``s_axis`` open until the parser had applied it,
  so an open and a chunk packet could slip in ahead of the test and the block
  was lost, and a second BIST_START packet was taken before the first test and
  ignored. The dispatcher now closes the port from the packet's ``tlast`` until
  the parser is done with it, and the controller's busy flag holds it closed
  until the test ends.
* The controller raised ``bist_en`` only once the dispatcher had drained, and
  the dispatcher could not drain while an open waited in a lane queue behind
  the decoding block. It now raises ``bist_en`` as soon as it takes a start.
* A packet with several STATUS_REPORT writes sent one report word. Each write
  now sends one.
* The simulation checks stayed armed through scan shift, and two lane checks
  assumed well-formed chunk data. The checks are now off from ``scan_en``'s
  rise until the next reset, and the byte FIFO's pop-within-head check and the
  slot's retire-needs-a-mark check are gone.
* The shift constraints held ``scan_en`` at 1 on the port. OpenSTA passes no
  clock edge through an ICG whose test enable is held at 1, so the registers
  behind the clock gates went untimed in shift at sign-off. Both levels now
  hold the constant on the scan flops' SE pins only.
* The hand-off wrote func-mode timing models only. It now also writes a
  shift-mode model of each level at each corner.

Directed trials of the top RTL before and after its repair, from a scratch
stimulus:

================================================ ========================= ==========================================
Case                                             Before                    After
================================================ ========================= ==========================================
BIST_START, then a 16-byte block                 port reopens, block lost  port closed until the test ends, block whole
Two BIST_START packets                           one test, one report      two tests, two reports
Pin start, input idle, zero block decoding       10,033 cycles to done     5,218 cycles, block ends with tuser
Pin start inside a stalled packet                10,595 cycles to done     5,221 cycles
Packets with 2 and 3 STATUS_REPORT writes        2 report words            5 report words
================================================ ========================= ==========================================

Bench runs
----------

Each new run failed on the RTL before the repair and passes on it (runs of the
bench's own Verilator build, commit ``da13c89``):

=========================================================== ====================================================== ======
Run                                                         Before the repair                                      After
=========================================================== ====================================================== ======
``test=mbist_inline +case=bistclose``                       ``s_axis_tready high 1 cycles after the BIST_START``   PASS
``test=mbist_busy +case=bistidle``                          block completes instead of ending with ``tuser``       PASS
``test=mbist_busy +case=bistinflight``                      block completes instead of ending with ``tuser``       PASS
``test=stream +case=statuswrites``                          one report word where two are expected                 PASS
``test=stream +case=corrupt``                               ``cmd_byte_fifo.sv:159: Assertion failed``             PASS
``test=scan_shift +case=reset +shift_cycles=400``           passed, see below                                      PASS
``test=scan_shift +seed=23 +shift_delay=900``                ``cmd_byte_fifo.sv:159: Assertion failed``             PASS
``test=mbist_drain +case=bistdrain``                        run added for a mutant, see below                      PASS
=========================================================== ====================================================== ======

Every MBIST run now also checks the 8,000-cycle bound and the closed port. The
long scan shift run clocks 400 cycles at 10 ns with random ``scan_in``. In RTL,
``scan_in`` drives nothing, so it stands in the design's bench, which the
gate-level runs repeat. It was not seen to fail: the gate-level runs of the
tree-stage netlist of the RTL before the repair (``--only gatesim`` on that
netlist) passed it, so it does not prove the shift repair. A second run lets
the output flow for 900 cycles after the input stops, then holds it and
shifts, so that some slots are decoding the last chunk they hold when the
clock gates open. On the RTL before the repair the byte FIFO's pop-within-head
check fires about 144 cycles into the shift. That check is gone now, and with
every disarm taken out of the present RTL, 270 shift runs (seeds 20 to 28,
delays 0 to 1,400 cycles) fired no remaining check, so no run depends on the
disarm itself.

The function checks at commit ``da13c89`` (lock, design, bench, coverage,
mutants) passed at both levels. The top's mutants left a new survivor in
control: lane 1's stop machine, with bit 0 of its STOP_RUN value inverted when
the lane is not yet drained, alternates between STOP_DRAIN and STOP_ABORT and
reports ready one cycle late when the drain ends on an abort cycle. The run
``test=mbist_drain`` holds lane 1's output across a pin start and releases it
after 100 and 101 cycles, and requires ``bist_done`` to follow the release by
the same count. It read 5,216 and 5,216 on the RTL and 5,216 and 5,217 with the
mutation put in by hand.

Lane netlist
------------

The lane's checks are written so that synthesis drops them without moving the
rest of the netlist. Synthesis of the RTL before and after the repair, at the
same path, gave byte-identical netlists. Lane build 11 was synthesized from the
RTL before the repair, and its abstract and three timing views came out byte
for byte the same as the committed ones of lane build 10.

Lane build 11 and its sign-off
------------------------------

Lane build 11 ran from synthesis to its views on this machine in about 1 h 35 min.
Its detailed routing took 37 minutes at 8 threads, peaked at 25.6 GB and left
no marker, and its ECO stage ended as lane build 10's did (setup +3.2 ps at
SS, hold +0.3 ps at FF, extracted). Lane sign-off 13 (commit ``1494ef7``, by
the release bars) ended ``SIGNOFF PASS`` with 30 checks passed. With the new
shift constraints, 6,975 scan flops' SE pins are held and the 18 clock gates
are free, and shift is met with the registers behind the gates timed:

===================== ============ ============ ============
Mode                  Setup at SS  Hold at FF   Hold at SS
===================== ============ ============ ============
func and mbist        +3.2 ps      +0.3 ps      +19.0 ps
shift                 +5,179 ps    +0.3 ps      +19.0 ps
===================== ============ ============ ============

Before the change, shift setup read +5,523 ps (lane sign-off run 11). The new
figure counts the paths from ``scan_en`` to the clock gates' test enables,
which the 4 ns shift budget now reaches. The MBIST variant passed with
51.9 mW and 0.32% of IR drop. The scan flush shifted all four chains of the
lane's final netlist, and failed on a chain with one scan input moved, as it
must.

Top clock tree
--------------

Top build 6's sign-off failed its clock slew on one register that the tree
builder had hung on a level-3 net spanning 211 um (104.65 ps at TT against
60). The clock tree stage now gives every register on a net that also drives a
tree buffer a BUFx4 beside it. Its first version counted the builder's dummy
loads, buffers with nothing on their output, and gave 3,047 registers a
buffer. With them left out, the tree stage on the RTL before the repair gave
one register a buffer, and top build 7 none.

The gate-level runs on that tree-stage netlist first stopped in Yosys::

    ERROR: Cannot add cell `\clk_delay_17318' because a signal with the same
    name was already created

``insert_buffer`` numbers buffers and nets from counters of their own, and the
balancing step gave both the prefix ``clk_delay_``. Top build 7's first
global-route database held 387 such pairs. The nets are now named
``clk_delay_net_`` and ``clk_leaf_net_``, and top build 7 was restarted from the
clock tree. The ECO stage already renames a net that shares a cell's name
before it writes the final netlist, so the signed-off netlists were not hit;
the tree stage's own netlist was.

Top build 7
-----------

Top build 7 was built from synthesis on the repaired RTL and the committed lane
views, at commit ``d891775``'s flow. Its global route stage had no overflow and
read setup +8.8 ps at SS and hold +9.2 ps at FF after repair. Detailed routing
took 65 minutes at 12 threads and left one spacing marker at the notch's edge,
as top build 6's did::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net18124
        bbox = (479.1230, 248.1600) - (479.1880, 248.1840) on Layer M4

Extracted after routing, setup read -12.5 ps at SS (total -51.3 ps) and hold
-18.0 ps at FF and -35.2 ps at SS, ahead of the ECO stage.

The ECO stage (top ECO 12) swapped 16 cells, put 18 hold cells in front of
the endpoints under their floor (14 at FF or SS, 12 of them lane scan inputs),
and routed the whole top again on its guides in 58 minutes to no marker, which
cleared the notch marker. Its own last line read setup +10.0 ps at SS and hold
-0.4 ps at FF. The hold swaps stage then timed the saved database in a fresh
session and read hold 7.7 ps worse at FF (-8.1 ps) and setup 13.2 ps better,
the same kind of gap as in top build 6. Its 23 swaps left four endpoints under
their floor::

    after the swaps: setup at ss 23.2 ps, hold at ff -4.3 ps, hold at ss 4.2 ps
    left under its floor of 0 ps: u_mbist_ctrl.select_q[5]$_DFF_P_/D -4.3 ps
    left under its floor of 0 ps: u_mbist_ctrl.select_q[4]$_DFF_P_/D -0.6 ps
    left under its floor of 0 ps: u_collect.g_slot[7].buffer[54]$_DFF_P_/SI -0.4 ps

The first two are the ``bist_sel`` input registers, the third a shift path of
a register behind a clock gate. A first sign-off run on this database was
started, and a session that read the parasitics before the constraints, as the
ECO stage and sign-off do, showed where the gap came from:

============================== ============ ============ =========================================
Order in the session           Hold at FF   Hold at SS   Worst endpoint at FF
============================== ============ ============ =========================================
constraints, then SPEF         -4.3 ps      +4.2 ps      ``u_mbist_ctrl.select_q[5]/D``
SPEF, constraints, SPEF        -0.4 ps      +10.9 ps     ``u_collect.g_slot[7].buffer[54]/SI``
============================== ============ ============ =========================================

The port delays take their reference register from the clock arrivals when the
constraints are read, so read before the parasitics they took it from
unannotated wires, and only the port paths moved. The hold swaps stage now
reads SPEF, constraints, SPEF. The one endpoint left is a scan flop's QN wired
straight to the next one's SI, with no data cell between them to swap, so the
stage now also tries the launching register's R twin under the same rules::

    u_m_axis_slice.skid_data\[68\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
      u_collect.g_slot[7].buffer[54]$_DFF_P_/SI +9.4 ps, worst setup 8.4 ps
    after the swaps: setup at ss 8.4 ps, hold at ff 2.6 ps, hold at ss 10.9 ps

The first sign-off run was stopped, and the stage of commit ``571f8c0`` was run
on the database that the first version had written. The database signed off
therefore holds the first version's 23 swaps and the second's one swap. A
build from the committed flow runs only the second version on the ECO stage's
database, and that has not been run.

When ``make top-gds`` reached the top's layout stream, make rebuilt the lane
from synthesis, because the lane's stamps had changed with the repaired RTL
and the new constraints although its netlist had not. That rebuild was stopped
in synthesis, and the top's GDS was streamed by the stage's own command with
lane build 11's GDS.

Top sign-off 13
---------------

Top sign-off 13 ran on the swapped database at commit ``571f8c0`` by the release
bars, with lane sign-off 13 under it. It passed 29 checks and failed one::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 6.7499e+05, recorded as 7.5228e+05 (within 1.5e+04)
    SIGNOFF FAIL cmd_top (not signed off): 29 passed; failed: record

The release bars compare the run's figures with ``runs/signoff.csv``, which
holds top build 5's (top sign-off run 11). Top build 7 needs a run of its own
with ``--record``, which takes about an hour and was not made. Every other
check passed, among them ``slack``, ``clocks`` (clock slew 54.5 ps at TT,
where top build 6 read 104.65 ps on one register), ``routing``, ``lvs`` and
``drc``. The run took 64 minutes, most of it in ``drc``. Its figures beside top build
6's release sign-off:

========================== ============================== ===================
Figure                     Top sign-off 13 (build 7)      Release top 5 (build 6)
========================== ============================== ===================
Setup at SS, func          +8.4 ps                        +16.5 ps
Setup at SS, shift         +4.31 ns                       not read
Hold at FF, every mode     +2.6 ps                        +0.8 ps
Hold at TT and SS          +7.9 ps, +10.9 ps              +4.8 ps, +11.0 ps
Clock slew at TT           54.5 ps                        104.65 ps
Clock latency, skew        790 ps, 98 ps                  791 ps, 94 ps
Port skew                  47.7 ps                        53.0 ps
IR drop, power             1.85%, 469.1 mW                1.85%, 469.1 mW
Cells placed               29,249                         28,847
========================== ============================== ===================

On its netlists and parasitics, with lane sign-off 13's:

* Flat timing across both levels passed in all six sessions, with the shift
  constraints' constant on the scan flops alone and no constraint gap::

     session  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  clk min  clk mean  clk max   skew  offset  time s  verdict
     func_SS        3.2        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     304     PASS
     func_FF      249.5        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     314     PASS
    mbist_SS        3.2        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     285     PASS
    mbist_FF      249.5        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     295     PASS
    shift_SS     3383.0        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     301     PASS
    shift_FF     4426.8        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     320     PASS

* The scan flush shifted a pattern through all 36 chains of the top's final
  netlist, 32 of them through the lanes' netlists.
* The gate-level MBIST run passed its five cases: ``bist_done`` 5,213 cycles
  after the pin and 5,214 after a packet, with every planted fault read back at
  its expected first failing address.
* The MBIST variant (``signoff/cmd_top_mbist.toml --only power,ir``) passed
  with 468.4 mW and 1.85% of IR drop, and the bump check matched
  ``signoff/cmd_top_bumps.toml``.

Not run on top build 7: ``make handoff`` (with the new shift models) and the
MBIST and scan chain maps, and a sign-off run with ``--record``.

Top build 7 from the committed flow
-----------------------------------

To take the first hold swaps version's 23 swaps out of the signed-off
database, top build 7's ECO stage was run again from its routed database
(``route.odb`` and ``route.spef``, whose stamps and those of every stage
before them matched the committed flow at commit ``e4ea243``), and the hold
swaps stage of commit ``571f8c0`` ran on its output, as ``make top-eco`` does.

Top ECO 13 gave the same figures as top ECO 12: 18 hold cells, the second
routing of the whole top in 58 minutes to no marker, and its own last line at
setup +10.0 ps at SS and hold -0.4 ps at FF on the saved database. The hold
swaps stage found one endpoint under its floor and made the one swap that it
made on top ECO 12's database::

    saved by the ECO, on final.spef: setup at ss 8.4 ps, hold at ff -0.4 ps, hold at ss 10.9 ps
    u_m_axis_slice.skid_data\[68\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
      u_collect.g_slot[7].buffer[54]$_DFF_P_/SI +9.4 ps, worst setup 8.4 ps
    after the swaps: setup at ss 8.4 ps, hold at ff 2.6 ps, hold at ss 10.9 ps

The GDS was streamed by the stage's own command with lane build 11's GDS, so
that make would not rebuild the lane (see above), and the routed picture came
out byte for byte the same as top ECO 12's.

Top sign-off 14 (commit ``e4ea243``, ``signoff run signoff/cmd_top.toml
--record``, lane sign-off 13 under it) ended ``SIGNOFF PASS`` with 29 checks
passed in 66 minutes, and wrote the top's figures to ``runs/signoff.csv``
(commit ``2da2b1d``)::

    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5235 synth_cells=19899
      die_area_um2=4.5905e+05 core_area_um2=4.5817e+05 cell_area_um2=4582.6
      wire_length_um=6.7499e+05 power_mw=469.05 period_ns=1.176 setup_slack_ns=0.008413
      hold_slack_ns=0.002566 timed_endpoints=33082 exceptions=7 excepted_endpoints=144
    SIGNOFF PASS cmd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing equals top sign-off 13's but for shift setup at SS (+4.33 ns
against +4.31 ns): setup +8.4 ps at SS in func and mbist, hold +2.6 ps at FF,
+7.9 ps at TT and +10.9 ps at SS in every mode, clock slew 54.5 ps at TT,
latency 790 ps, skew 98 ps, port skew 47.7 ps, IR drop 1.85% at 469.1 mW, and
29,249 cells placed.

On top sign-off 14's netlists and parasitics, with lane sign-off 13's:

* Flat timing 6 passed in all six sessions::

     session  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  clk min  clk mean  clk max   skew  offset  time s  verdict
     func_SS        3.2        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     335     PASS
     func_FF      249.5        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     344     PASS
    mbist_SS        3.2        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     253     PASS
    mbist_FF      249.5        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     260     PASS
    shift_SS     3399.1        0.0      0       9.1       0.0      0    708.2     840.5    918.0  209.7    79.4     275     PASS
    shift_FF     4431.8        0.0      0       0.3       0.0      0    440.8     533.4    599.1  158.4    81.4     279     PASS

* The scan flush shifted a pattern through the lane's four chains and the
  top's 36, and failed, as it must, on a lane chain with one scan input moved.

* The gate-level MBIST run passed its five cases on top sign-off 14's netlist
  (``bist_done`` 5,213 cycles after the pin, 5,214 after a packet,
  ``runs/bist-gatesim.rst``).
* The MBIST variant (``signoff/cmd_top_mbist.toml --only power,ir``) passed
  with 468.4 mW and 1.85% of IR drop, and the bump check matched
  ``signoff/cmd_top_bumps.toml``.
* ``make bist-map`` and ``make scan-map`` wrote ``doc/bist_map.rst`` and
  ``doc/scan_chains.rst`` again from the two sign-off runs' netlists. The top's
  four chains are now 1,299 to 1,300 flops long (1,298 to 1,299 on top build
  5), and the recorded start-to-done count is 5,235 cycles.
* ``make handoff HANDOFF_JOBS=2`` ran 15 OpenROAD sessions in 356 s and ended
  ``HANDOFF PASS``: 40 files (973.0 MB), among them the func and shift timing
  models of both levels at SS, TT and FF. Each shift model was checked for
  arcs on ``scan_en``, ``scan_in`` and ``scan_out``. No sign-off run judges the
  shift models.

Top sign-off 15 (commit ``2da2b1d``, ``signoff run signoff/cmd_top.toml
--release --out build/signoff/cmd_top_release``) judged the same database by
the release bars and took 54 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cmd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal top sign-off 14's, but for the function figures that a
release takes from the design's own bench runs alone (branches 99.2% against
99.3%, mutants 29 of 30 and 16 of 20 in control against 30 and 18).

Lane build 12
-------------

Lane build 11 started before commit ``71e4a11`` changed ``flow/lane/open.tcl``
(the constraint check no longer passes over the endpoints behind clock gates in
shift) and the shift branch of ``constraints/cmd_lane_common.sdc``, so its
stamps from the floorplan on differ from the committed flow's, and make would
build the lane again. The lane's layout stages read the func constraints only,
and the changed check has no effect on the database, so the layout should not
move. Lane build 12 ran the committed flow (commit ``e4ea243``) in a build
folder of its own, from lane build 11's synthesized netlist (whose stamp
matched). Through global routing:

* the floorplan, taps, grid, scan, global placement, placement and clock tree
  databases were byte for byte the same as lane build 11's;
* the global-routed database differed in its bytes, but the DEF and the route
  guides written from the two databases were byte for byte the same, and the
  stage's logs differed only in the router's run time (21 s against 22 s).

Its first detailed routing was started beside top sign-off 14 and killed by
the kernel for memory (the machine peaked at 44.3 GB, the router at 23.6 GB).
Run again from the same global-routed database beside the gate-level MBIST
run and the CI dry run (the machine peaked at 40.5 GB), detailed routing took
31 minutes at 8 threads, peaked at 25.0 GB and left no violation, and the
ECO stage read setup +3.2 ps at SS and hold +0.3 ps at FF, as in lane build
11. ``make lane-views`` then ran to its end:

* the final DEF, the final netlist and the scan chain report were byte for
  byte the same as lane build 11's;
* the abstract LEF, the three timing views and the three clock arrival files
  were byte for byte the same as the committed ones under ``views/``.

The committed lane flow therefore repeats lane build 11, which lane sign-off
13 judged.
