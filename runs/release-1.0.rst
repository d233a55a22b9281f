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
checks.

@@RUN2@@

Open
----

- The top's ``signoff run`` and MBIST variant, the own checks, ``signoff run
  --release`` on each level and ``make handoff`` of this run. Until they pass,
  release 1.0 is not made, and the README's figures stay those of lane
  sign-off run 11 and top sign-off run 11.
- The run spans two starts and two commits (``5487f77``, then ``e1ae2fc``),
  which differ only in the ``-j1`` of the synthesis recipes, not in any stage
  input; and it is stopped and resumed,
  not one unbroken ``make``.
