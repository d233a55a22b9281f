Release 1.0 runs
================

Release 1.0 needs one whole ``make signoff`` from a clean checkout with an
empty build folder, the release bars (``signoff run --release``) on each level,
and ``make handoff``. This record follows the runs made for it.

Run 1: one level after the other
--------------------------------

Set-up
~~~~~~

A fresh clone of the repository, with ``build/`` a link to a new, empty folder
under ``/var/cache``, and ``make signoff`` started in the background at
10:20 UTC on 2026-12-25. The ``signoff`` target builds the lane, then runs the
lane's sign-off beside the top's build (two jobs), then the top's sign-off and
the own checks.

First start: commit ``5487f77``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane built from synthesis to its views in 2 h 02 min (synthesis started
10:20:59, the fast view was written 12:22:32). Then the top's synthesis failed
at once::

    ERROR: File `.../build/cmd_top/orfs/results/asap7/cmd_top/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
    make[1]: *** [flow/top.mk:50: build/cmd_top/synth.v] Error 2

Cause: under the two jobs of ``make -j2 signoff-lane signoff-top`` the flow's
own ``make`` inherited the job server and ran its two goals,
``do-yosys-canonicalize`` and ``do-yosys``, at the same time, so synthesis
read the canonicalized design before it had been written. Fix (commit
``e1ae2fc``): both levels' synthesis recipes call the flow's ``make`` with
``-j1``. The run was stopped, the clone moved to ``e1ae2fc`` and ``make
signoff`` started again at 12:31 UTC in the same build folder. The fix changes
no stage input: every lane stage's stamp reported ``inputs unchanged``, so the
lane was not built again.

The lane build against lane build 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane of this run is the same design as lane build 8, which lane sign-off
run 11 signed off:

- the synthesized netlist is the same line for line, apart from the source
  paths in its attributes (the clone's folder instead of the working copy's);
- the scan chain report is byte for byte the same;
- global routing and detailed routing printed the same repair tables and the
  same marker count at every detailed routing iteration;
- the final netlist is the same line for line, apart from the source paths.

Lane sign-off
~~~~~~~~~~~~~

``signoff run signoff/cmd_lane.toml`` in this run (lane release sign-off 1)::

    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5243 synth_cells=72170
    die_area_um2=34496 core_area_um2=33682 cell_area_um2=10104 wire_length_um=4.249e+05
    power_mw=57.659 period_ns=1.176 setup_slack_ns=0.004272 hold_slack_ns=0.008193
    timed_endpoints=45593 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS cmd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are lane sign-off run 11's, to the last digit.

The lane's MBIST variant (``signoff/cmd_lane_mbist.toml --only power,ir``)
then passed power and IR: 52.31 mW over the march, IR drop 0.30% (2.109 mV),
as on lane build 8.

The top build
~~~~~~~~~~~~~

The top's synthesized netlist is the same as top build 5's, apart from source
paths, and so is its scan chain report. Global routing printed the same
timing before repair as top build 5's.

The top's stages then ran as top build 5 and top ECO 9 did (stage start times
from the stamps, UTC; synthesis from the second start's log):

=========================== ========== =====================================
Stage                       Started    Against top build 5 and ECO 9
=========================== ========== =====================================
synthesis                   12:31      same netlist, apart from source paths
floorplan, grid, scan       12:31      same scan chain report
placement                   12:31
clock tree                  12:47
global route                12:51      same progress lines, setup -1.3 ps
                                       and hold +10.6 ps after repair
detailed route              13:22      same marker count at all 28
                                       iterations, 0 left
ECO stage                   14:30      swaps, 27 hold cells and a reroute on
                                       the guides; same progress lines, same
                                       marker count at all 29 iterations
ECO saved and extracted     15:42      setup +20.0 ps at SS, hold +2.7 ps at
                                       FF and +20.3 ps at SS, as ECO 9
GDS                         15:42      written 15:43
=========================== ========== =====================================

The final netlist of the top is the same as top ECO 9's line for line, apart
from source paths. The top's detailed route took 68 min and the ECO stage's
reroute 69 min (58 min in ECO 9).

Where the run stands
~~~~~~~~~~~~~~~~~~~~

The GDS was written at 15:43, and the top's ``signoff run`` started at once.
The run was stopped in that ``signoff run`` at 15:48, because the machine's
working window was ending, so the top of this run has no verdict yet. The
checks that had ended had all passed: size, equiv, structure, design,
crossings, bench, coverage, placement and gatesim (24 of 24 items); the
layout, timing, power and IR checks had not ended. The release build folder
keeps every stage; ``make signoff`` in the same clone at ``e1ae2fc`` finds
every stage's inputs unchanged and goes on with the lane's sign-off (a phony
target, so it runs again), the top's sign-off, both MBIST variants and the own
checks. That build folder did not outlive the working window: the next window
began on a new machine with an empty ``/var/cache``, which is where run 2
starts.

Run 2: the levels side by side
------------------------------

Why
~~~

Run 1 gave the chain's length one level after the other: lane build 2 h 02
min, top build with its ECO 3 h 12 min, the top's sign-off about 55 min, the
own checks about 35 min, and a second sign-off of each level for the release
bars, about seven hours in all. That is longer than a working window on this
machine, and this window began on a new machine with an empty ``/var/cache``,
so the build folder does not outlive a window either. The top needs only the
lane's views until its layout stream, so the flow now builds the top from the
lane's committed views and runs both levels side by side:

- ``flow/lane/views.tcl`` puts two fixed header lines on the LEF and each
  Liberty file it writes, ``make lane-views-save`` copies the final views to
  ``views/`` (commit ``e45317a``), and the views of this run are committed
  there (``ecabd15``);
- the top's stages read ``views/`` (``flow/top.mk``, ``flow/top/config.mk``,
  the top's sign-off configuration), and only its layout stream reads the
  lane's build, for the GDS;
- the lane's sign-off compares the committed views with the ones just built
  (``[[rebuilt]]`` for the LEF, the three Liberty files and the three clock
  arrival files);
- ``make signoff`` runs the lane's build and sign-off beside the top's build,
  the top's MBIST variant beside its main sign-off, and then the bump check,
  the scan flush and flat timing side by side; ``SIGNOFF_FLAGS=--release``
  applies the release bars to both levels, so the release needs no second
  sign-off; ``make release`` runs that with ``make handoff`` beside the last
  own checks (``5f4c511``), the hand-off one session at a time, since flat
  timing's two sessions take about 10 GB each (``a908dfb``).

Memory decided two more settings. The lane's detailed routing peaked at
25.3 GB (8 threads, the router's own figure) and the top's at 23.2 GB (12
threads, in this run), against the machine's 47 GB, so the top's detailed
routing now waits for the lane's
(``TOP_ROUTE_AFTER``, an order-only prerequisite that ``make signoff`` sets,
commit ``4e79af6``). A test of the lane's detailed routing at 14 threads, in a
folder of its own, to see whether the router's result depends on its thread
count, reached 27 GB and was killed by the kernel for memory at 19:56, when
the lane's sign-off at the tool's default core count ran beside it (48.3 GB in
use). So that question is not settled, and the thread counts stay pinned. The
lane's sign-off runs under ``make signoff`` now take four cores
(``SIGNOFF_LANE_JOBS``, commit ``750e0d4``).

The run
~~~~~~~

A fresh clone at ``e1beeeb`` with ``build/`` a link to a new, empty folder, and
the old ``make signoff`` started at 17:48 UTC, to build the lane. Stage start
times from the stamps:

============== ======== ===================================================
Lane stage     Started  Against lane build 8
============== ======== ===================================================
synthesis      17:48
floorplan      17:52
placement      17:54    global placement, then 17:58 detailed placement
clock tree     18:06
global route   18:23    after repair: setup -37.8 ps at SS, hold +7.6 ps
                        at FF
detailed route 18:48    ended 19:29 with no violation
ECO            19:30    2 cells swapped to SLVT; SLVT share 14.6% (12,056 of
                        82,359 cells), setup +4.3 ps at SS, as build 8
final, GDS     19:35
views          19:38    written by 19:42; mean register clock arrival
                        281.9 ps at SS, 217.8 ps at TT, 180.9 ps at FF, as
                        build 8's
============== ======== ===================================================

The lane built in 1 h 54 min. The old make was stopped at 19:42, once its
views were written, the clone moved to ``4e79af6``, and ``make -j3
lane-views`` wrote the views again with the new header: the LEF and Liberty
files differ from the first ones by the two header lines alone, and the clock
arrival files are the same. ``make lane-views-save`` copied them, they were
committed as ``ecabd15``, and ``make release`` started at 19:49 in the same
build folder. Every lane stage's stamp read ``inputs unchanged``.

Lane release sign-off
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cmd_lane.toml --release`` (lane release sign-off 2, at
the tool's default core count)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    ...
    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5243 synth_cells=72170
    die_area_um2=34496 core_area_um2=33682 cell_area_um2=10104 wire_length_um=4.249e+05
    power_mw=57.659 period_ns=1.176 setup_slack_ns=0.004272 hold_slack_ns=0.008193
    timed_endpoints=45593 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS cmd_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure is lane sign-off run 11's, and the release bars add nothing open:
line and branch coverage by the design's own bench alone are 99.0% and 99.2%.
The run took 20 min. The lane's MBIST variant then passed power and IR:
52.31 mW over the march, IR drop 0.30% (2.109 mV), as before.

The same release sign-off with four cores (``-j 4``, in its own ``--out``,
lane release sign-off 3) ended ``SIGNOFF PASS`` with the same 29 checks and
figures in 43 min, beside the top's global routing, the lane's MBIST variant
and a CI run; the machine's use stayed at or under 34.6 GB.

The top from the committed views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages ran from ``views/`` (start times from the stamps, UTC):

=============== ======== ===================================================
Top stage       Started  Against top build 5 and top ECO 9
=============== ======== ===================================================
synthesis       19:48
floorplan       19:49    then the grid and scan stages, also 19:49
placement       19:49
clock tree      20:06
global route    20:09    setup at SS -87.5 ps before repair and -1.3 ps
                         after, hold +10.6 ps at FF, as build 5
detailed route  20:47    12,263 markers after the first pass, as build 5;
                         no marker left at 21:59 (72 min, 12 threads, 23.2 GB
                         at the router's peak); extracted setup -0.2 ps at
                         SS and hold -32.4 ps at FF, as top route 4
ECO stage       22:01    swaps, 27 hold cells (hold +0.4 ps at FF and setup
                         +8.2 ps at SS on the estimate, as top ECO 7 and 9),
                         the whole top routed again on its guides from 22:03
                         to 23:13 (70 min, 0 markers left, 26.1 GB at the
                         router's peak); extracted setup +20.0 ps at SS,
                         hold +2.7 ps at FF and +20.3 ps at SS, as top ECO 9
GDS             23:15    written 23:15
=============== ======== ===================================================

So the committed views give the top the same design as the lane's build
folder gave it in run 1, stage for stage as far as the run went.

Where the run stands
~~~~~~~~~~~~~~~~~~~~

The top's GDS was written at 23:15, and ``make`` started the top's release
sign-off and its MBIST variant at once. The run was stopped at 23:29,
because the working window's six hours were ending, so the top of this run
has no verdict, and the own checks and ``make handoff`` did not run. No check of
either run had failed by then. Of the top's release sign-off, size, equiv,
structure, crossings, design, bench, coverage, gatesim, grid, parasitics,
electrical, slack, corners, placement and macros had passed (with lock, frozen,
antenna and rebuilt not applicable); the routing, DRC, LVS, clocks, IR and
remaining checks had not ended. Both runs print a power line, and both of
those had passed.
The build folder does not outlive the window.

Run 3: one ``make release``
---------------------------

Set-up
~~~~~~

A fresh clone at ``943aac5``, with ``build/`` a link to a new, empty folder
under ``/var/cache``, and ``make release`` started at 00:07 UTC on
2026-12-26, in the first minute of the working window, so that the whole
chain (about five and a half hours by the estimate of run 2) could end in it.

The lane and the top side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage start times from the stamps and the databases, UTC:

=============== ======== ======== ===========================================
Stage           Lane     Top      Against the earlier builds
=============== ======== ======== ===========================================
synthesis       00:07    00:07
floorplan       00:10    00:07
placement       00:12    00:07    lane: global 00:12, detailed 00:15
clock tree      00:23    00:18
global route    00:41    00:22    lane after repair: setup -37.8 ps at SS,
                                  hold +7.6 ps at FF, as lane build 8; top:
                                  -1.3 ps and +10.6 ps, as top build 5
detailed route  01:13    01:56    lane: 17,471 markers after the first pass,
                                  none left at 01:56 (43 min); top: waited
                                  for the lane's, then the same marker count
                                  as release run 2 at all 28 iterations, none
                                  left at 03:12 (76 min)
ECO             01:57    03:15    lane: setup -2.1 ps at SS and hold +3.1 ps
                                  at FF on the extraction, 2 cells swapped to
                                  SLVT (14.6%, 12,056 of 82,359 cells), setup
                                  +5.9 ps after them; top: the same extracted
                                  timing as release run 2 (setup -0.2 ps at
                                  SS, hold -32.4 ps at FF), the same 27 hold
                                  cells, and the same marker count at all 29
                                  iterations of the reroute (03:17 to 04:39);
                                  extracted setup +20.0 ps at SS, hold
                                  +2.7 ps at FF and +20.3 ps at SS, as top
                                  ECO 9
views           02:05             written by 02:07
=============== ======== ======== ===========================================

The lane's release sign-off started at 02:08, on four cores beside the top's
detailed routing. With the diagnosis runs below beside them the machine's use
peaked at 43.1 GB, of which about 5 GB were those runs.

Lane release sign-off: the views differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cmd_lane.toml -j 4 --release`` (lane release sign-off
4) ended at 03:01::

    FAIL  rebuilt      1 of 7 items passed, 0 s
            fail views/cmd_lane_fast.lib: 9 entries differ from build/cmd_lane/views/cmd_lane_fast.lib: cmd_lane/feed_valid/timing/rise_constraint/values (27.91251 against 28.57129), ...
            fail views/cmd_lane_slow.lib: 25 entries differ from build/cmd_lane/views/cmd_lane_slow.lib: cmd_lane/clk/timing/cell_rise/values (177.01385 against 175.10088), ...
            fail views/cmd_lane_typical.lib: 17 entries differ from build/cmd_lane/views/cmd_lane_typical.lib: ...
            fail views/cmd_lane_fast_clock.txt: differs from build/cmd_lane/views/cmd_lane_fast_clock.txt
            fail views/cmd_lane_slow_clock.txt: differs from build/cmd_lane/views/cmd_lane_slow_clock.txt
            fail views/cmd_lane_typical_clock.txt: differs from build/cmd_lane/views/cmd_lane_typical_clock.txt
    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5243 synth_cells=72170
    die_area_um2=34496 core_area_um2=33682 cell_area_um2=10104 wire_length_um=4.2489e+05
    power_mw=57.659 period_ns=1.176 setup_slack_ns=0.005904 hold_slack_ns=0.006759
    timed_endpoints=45593 exceptions=5 excepted_endpoints=0
    SIGNOFF FAIL cmd_lane (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Every other check passed, with setup +5.9 ps at SS and hold +6.8 ps at FF
(lane sign-off run 11: +4.3 ps and +8.2 ps). The LEF was the same; the
Liberty files differed by more than the check's 1% in up to 25 entries, and
the registers' mean clock arrival by 0.1 ps at every corner (282.0 ps against
281.9 ps at SS). So the lane of this run is not the lane of the committed
views, which came from release run 2's build, and the top built from those
views would have been signed off against a lane that is not in its GDS. The
check did what it is there for. ``make`` then stopped starting new jobs, and
ended at 03:14 once the top's detailed routing had ended.

Cause: the lane's clock tree stage does not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages had repeated exactly from run to run (runs 1, 2 and 3), the
lane's had not, so the lane's stages were run again in a folder of their
own, from this run's databases, four threads as in the flow:

========================= ================================ ==================
Run                       What                             Clock tree database
========================= ================================ ==================
release run 3             the flow's own stage             variant A
repeat 1                  same input                       variant B
repeat 2                  same input, ASLR off             variant C
repeat 3                  same input, ASLR off             variant B
repeat 4                  database written before and      variant B
                          after ``optimize_mirroring``
repeat 5                  as repeat 4                      variant C
========================= ================================ ==================

Between variants the progress lines of the stage are the same line for line
(clock tree, repair, placement), and a dump of every instance and net differs
only in the orientation of two or three cells (``MX`` against ``R180``, ``MY``
against ``R0``) at the same places. In repeats 4 and 5 the database written
just before ``optimize_mirroring`` was the same byte for byte and the one
written after it was not: it flipped 25,835 cells in one run and 25,833 in the
other, for the same wire length (367,611 um to 362,380 um, -1.4%). So
``optimize_mirroring`` chooses among flips of equal gain in an order that
changes from run to run, whatever the address-space layout. Three flipped
cells are enough to change the detailed routing, and with it the lane's
timing by a few picoseconds. Release runs 1 and 2 happened to come out as
lane build 8; this run did not.

The placement stage calls ``optimize_mirroring`` too. The top's flow does not
call it, and the top repeated.

Fix (commit ``c45cd60``): the lane's placement and clock tree stages no longer
call ``optimize_mirroring``. The lane gives up the 1.4% of wire length that it
gained. That changes the lane, so its views change, and the top must be built
again on them and signed off.

What the run did not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's release sign-off, both MBIST variants, the own checks and ``make
handoff`` did not run. The top's ECO stage was let run to its end in the
same build folder, by ``make top-gds``, to see whether the top repeats
through it: it did (see the table), and the GDS was written at 04:43. The top's sign-off was not started, because the lane
of the new flow needed the machine's memory (the top's sign-off with its
MBIST variant takes up to 30 GB and the lane's detailed routing 25 GB) and
the rest of the working window.

Lane build 9: the lane without optimize_mirroring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane build 9 is the lane of commit ``c45cd60``, built from synthesis in the
working copy's build folder from 03:24. Its detailed routing waited for the
top's ECO stage of run 3 to end, for memory. The placement and clock tree
stages were each run a second time in a folder of their own, from the same
input, and came out the same byte for byte:

=========================== ======================= =========================
Stage                       Lane build 9            Against release run 3
=========================== ======================= =========================
placement, repeated         same database           
clock tree, repeated        same database           
clock tree, after repair    setup -5.3 ps at SS,    -0.4 ps and -6.6 ps
                            hold +11.8 ps at FF     
global route, after repair  setup -30.9 ps at SS,   -37.8 ps and +7.6 ps
                            hold +2.2 ps at FF      
detailed route              15,664 markers after    17,471 after the first
                            the first pass, none    pass, none left
                            left at 05:30 (47 min)
ECO                         setup -14.3 ps at SS    setup -2.1 ps, hold
                            and hold +3.2 ps at FF  +3.1 ps; 2 cells swapped,
                            on the extraction; 9    setup +5.9 ps after them
                            cells swapped to SLVT
                            (15.1%, 12,233 of
                            80,999 cells), setup
                            +3.3 ps after them
=========================== ======================= =========================

The ECO stage's slew pass also printed, for the buffer ``place20151``
(BUFx10), 34 load pins over their slew limit, the worst 328.8 ps at FF
before its swap to SLVT and 325.9 ps after it, against the 0.32 ns limit. So
lane build 9 would likely fail the sign-off's slew check, and the slew pass's
swap alone cannot clear a net of that size: the lane's flow needs a fix for
it (a repair of that net's buffering before detailed routing) before its
views are worth committing. Its views are therefore not committed. Lane
build 9 has not been signed off, and no top has been built on it.

The slew miss: global routing's estimate against the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``place20151`` drives net ``net20151``: 78 ``A2`` pins of OAI21 cells in a box
of 12 x 10 um. A session of its own read lane build 9's ``groute.odb`` with
the func constraints and measured the slew at its worst load pin,
``_091201_/A2``, three ways:

================================ ============ ============ ===================
Parasitics                       SS           FF           Pins over 80% of
                                                           the limit at SS
================================ ============ ============ ===================
placement estimate               153.4 ps     135.0 ps     6
global route estimate            241.4 ps     249.3 ps     24 (none over 90%)
extracted after detailed         301.7 ps     328.8 ps     97 (37 over 90%)
routing (ECO stage at FF)
================================ ============ ============ ===================

Global routing's repair ran ``repair_design`` with no slew margin, so the net
stood at 78% of the limit there and was left alone; after detailed routing
the extraction put it 25% higher at SS and 32% higher at FF. (The SS column
of the last row comes from ``read_spef`` of ``route.spef``; the FF figure is
the ECO stage's own, since that session annotated the extraction at SS only.)

Fix (commit ``44ef370``): global routing's ``repair_design`` aims 30% under the
0.32 ns limit (1 / 0.7 = 1.43, over the 1.32 seen). Only the global routing
stage changed, so lane build 10 started from lane build 9's clock tree
database.

The lane's stages after the clock tree, run twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before lane build 10 wrote over them, lane build 9's ``groute.odb`` was copied
to a folder of its own and its detailed routing run again there (eight
threads, as in the flow), beside lane build 10's global routing. Then the
extraction, ECO, final and view stages were run twice from the repeated
``route.odb``, each time in a new folder:

=============================== ==============================================
Stage                           Result
=============================== ==============================================
detailed route, repeated        same marker counts at all five iterations
                                (15,664, 1,665, 924, 11, 0), and the same
                                ``route.odb`` byte for byte as lane build 9's
extraction, twice               same ``route.spef`` but for its date line
ECO, twice                      same ``eco.odb``; setup +3.3 ps at SS and hold
                                +3.2 ps at FF, as lane build 9
final, twice                    same ``final.odb``
views, twice                    same LEF, the same three Liberty files and the
                                same three clock files
=============================== ==============================================

With the earlier repeats of the placement and clock tree stages, every lane
stage from placement to the views has now been seen to repeat from one input
at the flow's thread counts. Synthesis, floorplan and global placement gave
the same results in all three release runs.

Lane build 10
~~~~~~~~~~~~~

Lane build 10 is the lane of commit ``44ef370``, built in the working copy's
build folder from global routing at 06:12 (the stage was restarted at 06:13,
so that its detailed routing could wait for the repeat above, for memory):

=========================== ======================= =========================
Stage                       Lane build 10           Lane build 9
=========================== ======================= =========================
global route, after repair  setup -31.1 ps at SS,   -30.9 ps and +2.2 ps;
                            hold -2.4 ps at FF (one 272 hold buffers
                            endpoint); 28 buffers
                            in 20 nets for slew,
                            660 hold buffers
detailed route              15,612 markers after    15,664, none left
                            the first pass, none
                            left at 07:44 (44 min)
ECO                         setup -13.8 ps at SS    -14.3 ps and +3.2 ps;
                            and hold +0.3 ps at FF  9 cells swapped, slew
                            on the extraction; 4    pass left 34 pins over
                            cells swapped to SLVT
                            (15.5%, 12,570 of
                            80,972 cells), setup
                            +3.2 ps after them; no
                            pin over its slew limit
views                       mean register clock     (not written)
                            arrival 281.4 ps at SS,
                            216.9 ps at TT and
                            179.6 ps at FF
=========================== ======================= =========================

In lane build 10's ``groute.odb``, ``place20151`` drives 29 loads (78 in lane
build 9).

Open
----

- One whole ``make release`` from a clean checkout. None of runs 1 to 3 reached
  its end: runs 1 and 2 were stopped in the top's sign-off at the end of their
  working windows, and run 3 failed the lane's ``rebuilt`` check. Run 4 is
  below.
- The chain's memory: the lane's release sign-off on four cores beside the
  top's detailed routing kept the machine at or under 43.1 GB in run 3, with
  about 5 GB of diagnosis runs beside them; the last phase (flat timing's two
  sessions, about 10 GB each as its script states, beside the hand-off, the
  scan flush and the bump check) has not been measured together.
- Whether the detailed router's result depends on its thread count is not
  known: the test was killed for memory. The thread counts stay pinned.

Run 4: one ``make release`` on lane build 10's views
-----------------------------------------------------

Set-up
~~~~~~

A new machine, with an empty ``/var/cache``. Lane build 10's views were
committed (commit ``0dbad0c``), and a fresh clone of it, with ``build/`` a link
to a new, empty folder under ``/var/cache``, started ``make release`` at
08:10:59 UTC on 2026-12-26, in the first minute of the working window. The
CI run of ``.ci/run`` on the same commit, from a clean clone and an empty
``HOME``, ran beside it and ended ``ci: done`` at 08:40.

The lane on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane build 10 had been built on another machine, from lane build 9's clock
tree database. This run built the lane from synthesis on this machine, and its
stage figures came out as lane build 10's:

=========================== ======================= =========================
Stage                       Release run 4           Lane build 10
=========================== ======================= =========================
clock tree, after repair    setup -5.3 ps at SS,    as lane build 9: -5.3 ps
                            hold +11.8 ps at FF     and +11.8 ps
global route, after repair  setup -31.1 ps at SS,   -31.1 ps and -2.4 ps; 28
                            hold -2.4 ps at FF; 28  and 660 buffers
                            buffers for slew, 660
                            hold buffers
detailed route              15,612, 1,652, 885, 23, the same counts
                            5, 5 and 0 markers at
                            its seven iterations
ECO                         setup -13.8 ps at SS    the same figures and the
                            and hold +0.3 ps at FF  same 4 cells
                            on the extraction; 4
                            cells swapped to SLVT
                            (15.5%, 12,570 of
                            80,972 cells), setup
                            +3.2 ps after them
=========================== ======================= =========================

The views were written at 09:45. The LEF, the three Liberty files and the
three clock files came out the same byte for byte as the committed ones from
lane build 10 (compared with ``cmp``). So the lane's flow repeats from
synthesis to its views on a second machine at the flow's thread counts, and
lane build 10 and this run's lane are one lane.

Lane release sign-off 5
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cmd_lane.toml -j 4 --release`` started at 09:46, beside
the top's detailed routing, and ended at 10:24::

    PASS  rebuilt      7 of 7 items passed, 0 s
    ...
    PASS  slack        54 of 54 items passed, 1104 s
    PASS  electrical   19 of 19 items passed, 1098 s
    PASS  clocks       15 of 15 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  mutants      2 of 2 items passed, 2265 s
    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5243 synth_cells=72170
    die_area_um2=34496 core_area_um2=33682 cell_area_um2=10006 wire_length_um=4.2262e+05
    power_mw=57.509 period_ns=1.176 setup_slack_ns=0.003201 hold_slack_ns=0.000339
    timed_endpoints=45593 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS cmd_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults

So lane build 10 is signed off by the release bars. Its figures against lane
build 8's (lane sign-off run 11):

=============================== ==================== ====================
Figure                          Lane build 10        Lane build 8
=============================== ==================== ====================
setup at SS, func and mbist     +3.2 ps              +4.3 ps
setup at SS, shift              +5,538 ps            +5,523 ps
hold at FF / TT / SS            +0.3 / +9.2 /        +8.2 ps at FF,
                                +19.0 ps             +23.2 ps at SS
signal slew and load            pass                 pass
clock latency, skew             350 ps, 72 ps        351 ps, 58 ps
clock slew at TT                58.4 ps (limit 60)   52.6 ps
power, func workload            57.5 mW (36.0 mW in  57.7 mW
                                the SRAMs)
IR drop, func                   0.28% (1.96 mV)      0.29%
cells, utilization              80,972, 56.4%        82,359, 56.7%
wire length                     422,616 um           424,890 um
=============================== ==================== ====================

Hold at FF is thin: +0.3 ps, against the +4 to +6 ps that a block loses in
flat timing by the kit notes. Flat timing across both levels, run in this
release's last phase, is the check of it.

The lane's sign-off was run a second time, with ``--record``, on the same
build (``signoff run signoff/cmd_lane.toml -j 3 --record``, 10:25 to 11:16):
``SIGNOFF PASS`` with 28 checks passed and the same figures, which it wrote to
``runs/signoff.csv``. The lane's MBIST variant of the release passed power and
IR: 51.9 mW over the march, 0.32% of drop.

Top build 6: the top on lane build 10's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from synthesis on the committed views, beside the lane:

=============================== ==============================================
Stage                           Top build 6 (release run 4)
=============================== ==============================================
synthesis to placement          08:11 to 08:21
clock tree                      08:24
global route, after repair      setup +4.0 ps at SS, hold +11.3 ps at FF and
                                +12.5 ps at SS, no overflow (08:33)
detailed route                  09:34 (after the lane's) to 10:40, 66 min:
                                11,676, 2,575, 1,757, 184, 53, 23, 20, 19,
                                19 and 2 markers, then 1 marker at each of the
                                other 40 iterations; extracted setup -6.8 ps
                                at SS, hold -26.5 ps at FF and -12.7 ps at SS
ECO (first)                     24 hold cells, then the whole top routed
                                again on its guides (10:44 to 11:38): 11,778,
                                2,482, 1,801, 124, 38, 19, 17, 17, then 1
                                marker for 11 iterations and none at the 20th;
                                extracted setup +14.9 ps at SS, hold +0.1 ps
                                at FF and -19.8 ps at SS
=============================== ==============================================

The route stage's last marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's report named one marker::

    violation type: Metal Spacing
        srcs: obstruction: (9 times) net:net18334
        bbox = (479.1230, 246.0000) - (479.1880, 246.0240) on Layer M4

``net18334`` joins two hold buffers of global routing's repair beside the
notch. It runs up the M5 track at x = 479.100 um, the last M5 track before the
notch's obstruction (which starts 0.1 um inside the notch, at 479.188 um, so
that the s_axis pins on M4 keep their spacing to it), and ends there on a via
to a horizontal M4 wire whose end stands 65 nm from the M4 obstruction. Two
repairs were tried on a copy of the route stage's database while the ECO ran,
and neither was kept:

- Taking the net's wires off and running the detailed router on the routed
  top, with the strips along the notch's edges blocked on the layers that
  cross neither edge's pins (M3 and M5 on the left edge, M2, M4 and M6 on the
  bottom edge): its first pass had found 157 markers by 30% of the die and
  was still rising, as an earlier ECO over routed wires had kept 343, and the
  machine's memory stood at 41.5 GB with the ECO beside it, so it was
  stopped.
- Moving the net's M5 segment by script to one of the eight M5 tracks left of
  it, each checked by the router's checker in a box around the net: every
  track was taken by other nets over part of the segment's 6.6 um (3 to 8 new
  short markers a track).

The ECO stage's routing of the whole top then left no marker, so neither
repair is in the flow. The marker's cause stays: the route stage may use the
M5 track in the 0.1 um strip, and only the ECO's second routing has been seen
to clear it. It is listed under Open.

Hold at SS after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO's extraction read hold at SS of -19.8 ps. A session of its own
on the ECO's database and SPEF found the path::

    Startpoint: g_link[1].u_return_pipe.out_data[3]$_DFF_P_
    Endpoint: g_link[1].u_return_pipe.out_data[7]$_DFF_P_
    767.65 ^ g_link[1].u_return_pipe.out_data[3]$_DFF_P_/CLK  (clk_tap_0's tree)
    844.12 v g_link[1].u_return_pipe.out_data[7]$_DFF_P_/SI
    860.70 ^ g_link[1].u_return_pipe.out_data[7]$_DFF_P_/CLK  (clk_tap_18's tree)
     -19.82   slack (VIOLATED)

and a second, ``scan_in[34]`` to ``out_data[8]/SI``, at -7.1 ps. The scan
stitch crosses from one clock tap's tree to another's, 93 ps later at SS, and
the SI pin's hold check holds in every mode. The ECO's hold cells were placed
for endpoints under their floor at FF only, and at FF this path had slack
to spare. Top sign-off would have failed its slack check, so the release was
stopped at 11:44, in the top's sign-off.

Fix (commit ``28ffc23``): the hold cell search takes the endpoints under their
floor at FF or at SS. Three endpoints were under 12 ps at SS. The ECO stage
was then run again in the same build folder (``make top-gds`` at that commit),
from the same ``route.odb``.

Top ECO 11: hold cells at both corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage at commit ``28ffc23``, from the same ``route.odb`` (11:45 to
12:47). The swaps came out as in the first ECO; the hold cell search then took
13 endpoints at FF or SS (12 lane pins under 12 ps, and
``g_link[1].u_return_pipe.out_data[7]/SI`` under 0 ps at SS) and put in 25
cells, the 25th before ``out_data[7]``::

    eco 11:47:08 hold buffers:   hold_eco_25 before g_link[1].u_return_pipe.out_data[7]$_DFF_P_/SI: -12.7 to 18.6 ps at the worse corner
    eco 11:47:08 hold buffers: 25 inserted, hold at ff 0.6 ps, setup at ss 19.8 ps

The whole top was routed again on its guides: 11,835, 2,485, 1,771, 137, 46,
19, 18, 17, 17, 7, 6, 6, 4, 4, 3, 3, 3, 2, 2, 1, 1, 1 and 0 markers at its 23
iterations. The stage's extraction read setup +16.5 ps at SS, hold +0.8 ps at
FF and +4.4 ps at SS.

Hold swaps on the saved database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO places its hold cells on the route stage's extraction and then routes
the whole top again, so sign-off reads hold from wires that the cells'
placement never saw: in the first ECO ``scan_in[34]`` to ``out_data[8]/SI``
went from above 0 ps to -7.1 ps at SS that way. A new stage,
``flow/top/hold_swaps.tcl`` (commit ``3d0a05e``), times ``final.odb`` on the
ECO's own extraction at SS and FF and lifts the endpoints under their floor
(0 ps, a lane pin 12 ps) by the threshold voltage ECO's swaps, in place and
without routing. Tried on a copy of the first ECO's database, it lifted six
endpoints and left ``out_data[7]/SI`` at -19.8 ps, whose only cell on the data
path is the launching flop; a second run on its own output kept no swap. On
top ECO 11's database, through ``make top-gds`` (``reports/hold_swaps.txt``)::

    saved by the ECO, on final.spef: setup at ss 16.5 ps, hold at ff -1.1 ps, hold at ss -7.7 ps
    swaps hold 5 hold_buffer 1
    after the swaps: setup at ss 16.5 ps, hold at ff 0.8 ps, hold at ss 1.7 ps
    left under its floor of 12 ps: u_lane0/scan_in[1] 7.3 ps
    left under its floor of 12 ps: u_lane7/scan_in[1] 7.7 ps
    left under its floor of 12 ps: u_lane1/scan_in[3] 9.1 ps
    left under its floor of 12 ps: u_lane0/scan_in[0] 9.8 ps
    left under its floor of 12 ps: u_lane7/scan_in[3] 11.9 ps

A fresh session on the saved database and its SPEF reads hold 1.9 ps worse at
FF and 12.1 ps worse at SS than the ECO's own last line, which comes from the
session that made the changes (on the first ECO: -0.6 against +0.1 ps at FF,
and -19.8 ps at SS in both). The cause of the difference has not been found;
the stage acts on the fresh session's figures, as sign-off reads the database
afresh too. The bump check passed on the database (``make top-bumps``: 2,610 VDD
and 2,178 VSS feed points on M9, matching ``signoff/cmd_top_bumps.toml``).

Top release sign-off 5 on top ECO 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cmd_top.toml --release`` on top ECO 11 after the hold
swaps, from 12:52, in the same build folder (commit ``3d0a05e``), with the
MBIST variant beside it. Every check passed but ``clocks``::

    PASS  slack        45 of 45 items passed, 656 s
    PASS  electrical   19 of 19 items passed, 655 s
    FAIL  clocks       12 of 15 items passed, 904 s
            fail slew/func/TT: 104.65 ps (at most 60), g_link[6].u_return_pipe.out_data[4]$_DFF_P_/CLK; 1 of 5193 pins over
            fail slew/mbist/TT: 104.65 ps (at most 60), g_link[6].u_return_pipe.out_data[4]$_DFF_P_/CLK; 1 of 5193 pins over
            fail slew/shift/TT: 104.65 ps (at most 60), g_link[6].u_return_pipe.out_data[4]$_DFF_P_/CLK; 1 of 5193 pins over
    PASS  lvs          7 of 7 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1285 s
    PASS  routing      6 of 6 items passed, 1655 s

The run ended at 13:52::

    PASS  drc          3 of 3 items passed, 3291 s
    figures: bench_out_bits_per_kcycle=8000 bench_bist_cycles=5243 synth_cells=19775
    die_area_um2=4.5905e+05 core_area_um2=4.5817e+05 cell_area_um2=4532.3 wire_length_um=7.4186e+05
    power_mw=469.12 period_ns=1.176 setup_slack_ns=0.016458 hold_slack_ns=0.000842
    timed_endpoints=33020 exceptions=7 excepted_endpoints=144
    SIGNOFF FAIL cmd_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

So setup is +16.5 ps at SS (+5,343 ps in shift), hold +0.8 ps at FF, +4.8 ps
at TT and +11.0 ps at SS, IR drop 1.85% (12.9 mV), clock latency 791 ps with
94 ps of skew, port skew 53.0 ps (limit 58.8 ps), 28,847 placed cells, no DRC
marker beyond a stock block's, and 469.1 mW. The MBIST variant passed power
and IR. A session of its own on the database
found the clock pin on ``clknet_3_6_0_clk_tap_0``, the output of
``clkbuf_3_6_0_clk_tap_0`` (BUFx8) at (584.5, 159.8) um, whose other eight
loads are one clock load cell and seven leaf buffers from y = 19.2 to
230.3 um; the register stands at (572.2, 78.0) um. The tree builder left this
one sink on a level-3 net instead of under a leaf buffer. Top build 5's tree
had no such sink (clock slew 38.2 ps at TT in top sign-off run 11). The fix
belongs in the clock tree stage (``flow/top/cts.tcl``): after the tree is
built, a register whose clock net also drives clock buffers gets a leaf
buffer of its own beside it. That changes the top from its clock tree on, so
it needs a top build and its sign-off, which did not fit in this window.

Own checks on top ECO 11 and lane build 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the two sign-off runs' netlists and parasitics while the top's
sign-off went on:

- ``make scan-flush``: the lane's 4 chains and the top's 36 chains passed the
  pattern; the broken-chain case failed chain 1 alone, as it must.
- ``make flat-timing``: PASS in every mode::

     session  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  clk min  clk mean  clk max   skew  offset  time s  verdict
     func_SS        3.2        0.0      0       4.2       0.0      0    702.2     836.2    921.4  219.2    82.2     331     PASS
     func_FF      248.6        0.0      0       0.3       0.0      0    434.1     528.1    596.7  162.6    76.8     339     PASS
    mbist_SS        3.2        0.0      0       4.2       0.0      0    702.2     836.2    921.4  219.2    82.2     327     PASS
    mbist_FF      248.6        0.0      0       0.3       0.0      0    434.1     528.1    596.7  162.6    76.8     337     PASS
    shift_SS     3394.2        0.0      0       4.2       0.0      0    702.2     836.2    921.4  219.2    82.2     313     PASS
    shift_FF     4446.5        0.0      0       0.3       0.0      0    434.1     528.1    596.7  162.6    76.8     321     PASS

  Hold at FF by level: top to top +0.8 ps, top to lane +6.3 ps, lane to top
  +8.4 ps, lane to lane +0.3 ps (the lane's own worst path, in every lane, as
  the lane alone reads it).
- ``make top-bumps``: passed (above).

``make handoff`` was not run in this working window.
