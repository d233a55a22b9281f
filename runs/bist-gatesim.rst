Memory BIST on the final netlists
=================================

This run takes the memory test to the design as it will be built. The top's
final netlist is simulated with its eight lanes, each an instance of the
lane's final netlist, and with the project's SRAM models (``tb/models/``) in
place of the 48 macros. The clock runs at the core period of 1.176 ns. The
simulation has no delays, so it checks the function of the MBIST controller,
the command and result stations, the lanes' port registers and the collars in
the final netlists. Their timing at that period rests on sign-off (see Timing
below).

Running it
----------

======================== ===========================================================
Target                   What it does
======================== ===========================================================
``bist-gatesim``         five runs on the netlists (below), PASS only if all pass
``bist-gatesim-broken``  one run with a wrong expected address, which must fail
``bist-gatesim-missing`` a lane netlist without one macro, which must be refused
``bist-gatesim-sdf``     writes the flat SDF at SS and FF and tries an annotated run
======================== ===========================================================

The netlists are make variables whose defaults are the sign-off runs'
netlists (see Netlists below), so you can point the runs at a newer build
without changing a file::

    make bist-gatesim BIST_TOP_NETLIST=PATH BIST_LANE_NETLIST=PATH

A run takes about 22 minutes, and the five take about 44 with four side by
side.

Each case file in ``tests/cases/bist_gatesim/`` gives the start (pin or
packet) and up to four planted faults, each as lane, bank, word, bit and stuck
value. ``tests/bist_gatesim/run_bist_gatesim.py`` checks that the top holds
``u_lane0`` to ``u_lane7`` and that the lane holds its three 256x128 and three
64x256 macros under their wrapper names, derives each run's expected results,
compiles the bench once with Icarus and runs the cases side by side
(``BIST_JOBS``, 4 by default, one thread each). The cell models are the kit's,
copied at run time by the same code as the scan flush. Logs and plans go to
``build/bist_gatesim/``. A run fails when the bench reports an error, prints no
``BIST GATESIM PASS`` line, ends with a non-zero status, times out, or sees
``bist_done`` later than 8,000 cycles after the start.

The bench
---------

``tests/bist_gatesim/bist_gatesim_tb.sv`` holds reset low for the
specification's minimum of 16 cycles and checks that ``s_axis_tready`` is high
and ``bist_done`` low before the start. It then starts the test by a one-cycle
pulse on ``bist_start``, or by a configuration packet with one write to
BIST_START. It counts cycles from the start (the cycle after the pin pulse, or
the acceptance of the packet's last beat) to the rise of ``bist_done``. Then it
checks ``bist_pass`` and reads every macro through ``bist_sel``. Each macro gets
the specification's 32 cycles to settle and is read for 8 more, in which the
pins must not move. After a start by packet the bench checks the report
packet's 48 fail flags. After a start by pin it checks that no report comes.

The planted faults are stuck-at bits on read, set through the fault package of
the SRAM models before reset. The expected first failing address of each
faulty macro comes from a model of March C- in the runner, written from the
MBIST section of the specification (two backgrounds, six elements, the 64-word
banks at their own addresses only). The simulation's results never feed the
expectation.

Netlists
--------

===== =========================================== ====== ===================================
Level Netlist                                     Cells  Source run
===== =========================================== ====== ===================================
top   ``build/signoff/cmd_top/layout/final.v``    25,794 top sign-off run 7 (top ECO 5)
lane  ``build/signoff/cmd_lane/layout/final.v``   82,365 lane sign-off run 10 (lane build 8)
===== =========================================== ====== ===================================

The cell counts include the 8 lane instances in the top and the 6 macros in the
lane, about 685,000 cells in all. The runner prints the first 16 digits of
each netlist's SHA-256 (``ba05bea4bbb22a17`` for the top and
``daec3c1aaa01572a`` for the lane in these runs).

Results
-------

All five runs of ``make bist-gatesim`` passed. Macros are numbered as
``bist_sel`` selects them (lane times six plus bank). Lanes 3 to 5 form the
upper arm of the floorplan.

============= ====== =========================================================== ===== ================================ ====== ===========
Run           Start  Planted faults                                              Done  Failing macros read              Result Wall time
============= ====== =========================================================== ===== ================================ ====== ===========
pin           pin    none                                                        5,214 none                             PASS   22 min 43 s
packet        packet none                                                        5,215 none, report flags clear         PASS   21 min 47 s
counter_upper pin    lane 5 bank 2, word 167 bit 100 stuck at 0                  5,214 32 at 167                        PASS   22 min 35 s
weight_lower  pin    lane 6 bank 4, word 45 bit 255 stuck at 1                   5,214 40 at 45                         PASS   22 min 14 s
two_macros    packet lane 3 bank 0 (words 17 and 201), lane 0 bank 5 (word 63)   5,215 5 at 63, 18 at 201, flags match  PASS   21 min 34 s
============= ====== =========================================================== ===== ================================ ====== ===========

*Done* is the number of cycles from the start to the rise of ``bist_done``.
Each failing macro read exactly the address that the march model gives. The
whole target took 44 minutes with four runs side by side::

    bist 01:33:45 case                 cycles  result  wall s  peak MB
    bist 01:33:45 pin                    5214  PASS      1363     2812
    bist 01:33:45 packet                 5215  PASS      1307     2812
    bist 01:33:45 counter_upper          5214  PASS      1355     2812
    bist 01:33:45 weight_lower           5214  PASS      1334     2812
    bist 01:33:45 two_macros             5215  PASS      1294     2812
    bist 01:33:45 Icarus compile 44 s, peak 6408 MB
    BIST GATESIM PASS: 5 runs, every macro as expected

In ``two_macros`` the bit at word 17 of lane 3's bank 0 is stuck at 0 and the
bit at word 201 at 1. The first read of the solid background's second element
(``up(r0,w1)``) fails at 201, and the read of word 17 fails only in the third
element, so the collar must report 201 and not the lower address. The single
faults fail in the solid background's second element (stuck at 1) or third
element (stuck at 0). Every other macro read 0 on ``bist_fail`` and
``bist_fail_addr`` in each run.

The RTL bench's figure of 5,243 cycles (``test=mbist_pin``) starts the test in
mid-traffic and also counts the wait for the packet in flight. Without traffic
the netlists take 5,214 cycles, within the specification's 8,000.

Each run simulates 7,137 to 7,391 cycles (8.4 to 8.7 us) at about 5.4 cycles
a second, with a peak of 2,812 MB. Icarus compiles the bench and both netlists
in 44 s with a peak of 6,408 MB. An earlier pass of the same five runs, before
the runner gained its netlist check and SDF option, gave the same cycle counts
and results.

Broken inputs
-------------

``make bist-gatesim-broken`` runs the ``counter_upper`` fault with an expected
address of 166 in its case file (``broken_expectation``), one below what the
march gives. The target passes only when the bench fails on macro 32 alone::

    [6550] ERROR: macro 32 (lane 5 bank 2) reads fail 1 at address 167, expected 1 at 166
    BIST GATESIM FAIL: 1 errors
    BIST GATESIM BROKEN PASS: the bench reports FAIL on macro 32's wrong expectation alone

``make bist-gatesim-missing`` gives the runner a copy of the lane netlist in
which the last weight bank's macro is renamed. The runner refuses it before
compiling::

    BIST GATESIM FAIL: cmd_lane macros differ: missing ['u_datapath.g_weight_bank[2].u_wgt.u_macro'], unexpected ['u_datapath.g_weight_bank_2_renamed']
    BIST GATESIM MISSING PASS: the runner refuses a lane netlist without one macro

Simulator
---------

Verilator 5.046 was tried first, since it reads the kit's cell models with
their primitives and delayed timing-check signals (a flop and clock gate test
passed). On the full netlists with ``--binary --timing`` it had written no C++
after 25 minutes, at 13,523 MB resident and rising, and was stopped
because that is beyond the memory a job may take on this machine. Icarus 13
compiles the same sources in under a minute, so the runs use Icarus. Its
four-state start also means that every flop and memory word starts unknown
until reset and the march have set it.

Top build 5
-----------

The five runs were repeated on top build 5's final netlist (``make
bist-gatesim BIST_TOP_NETLIST=build/cmd_top/final.v``, SHA-256 beginning
``a1dd2aecd336d09e``, the netlist that top sign-off run 9 judges) with lane
build 8's. All five passed with the same figures: ``bist_done`` after 5,214
cycles from the pin and 5,215 from a packet, the planted faults read back at
their expected first failing addresses, and every other macro read 0 on
``bist_fail`` and ``bist_fail_addr``. The compile took 49 s and peaked at
7,489 MB.

Top ECO 9
---------

The five runs were repeated on the netlist of top sign-off run 11 (``make
bist-gatesim BIST_BUILD=build/bist_gatesim6``, which reads
``build/signoff/cmd_top/layout/final.v``, SHA-256 beginning
``bb6bdedaa099db0b``, with lane sign-off run 11's). That netlist holds ECO 9's
27 hold cells, several of them on the BIST command inputs of lanes 2 and 5.
All five passed with the same figures as before: ``bist_done`` after 5,214
cycles from the pin and 5,215 from a packet, the planted faults read back at
their expected first failing addresses, and every other macro read 0 on
``bist_fail`` and ``bist_fail_addr``::

    BIST GATESIM PASS: 5 runs, every macro as expected

The compile took 46 s and peaked at 6,425 MB.

Timing
------

This is a zero-delay run at the functional clock. The only delay in it is the
10 ps that the shared cell models put on every flop output. Its at-speed
timing rests on the ``mbist`` mode of both levels' sign-off:

========== ============================================ ============ ========== ==========
Level      Run                                          Setup at SS  Hold at FF Hold at SS
========== ============================================ ============ ========== ==========
lane       lane sign-off run 11                         +4.3 ps      +8.2 ps    +23.2 ps
top        top sign-off run 11                          +20.0 ps     +2.7 ps    +20.3 ps
both, flat ``make flat-timing`` on the same two runs    +4.3 ps      +2.7 ps    +20.3 ps
========== ============================================ ============ ========== ==========

Both runs ended ``SIGNOFF PASS``, and flat timing passes in ``mbist`` at SS
and FF. Each figure above is the worst over every mode, and the ``mbist`` mode
alone gives the same values. With top sign-off run 7 and the old flat session,
flat setup in ``mbist`` had failed on 20 endpoints, none of the listed ten in
the controller, the stations or the collars.

SDF annotation was tried. ``tests/bist_gatesim/write_sdf.tcl`` reads both
netlists, the top's parasitics and each lane's under its instance, and writes
the flat SDF from OpenSTA:

====== ========== =========== ============ ============ ===========
Corner Wall time  Peak memory Gzipped size Unpacked     Lines
====== ========== =========== ============ ============ ===========
SS     4 min 30 s 4,598 MB    90.1 MB      598 MB       13,748,243
FF     4 min 41 s 4,596 MB    87.4 MB      not unpacked not counted
====== ========== =========== ============ ============ ===========

Icarus 13 needs three changes to read it. OpenSTA leaves the typical value of
each triplet empty, so Icarus must pick the minimum or maximum (``-Tmin`` or
``-Tmax``). Wire delays are read only with ``-ginterconnect``. Icarus ignores
the file's ``TIMESCALE 1ps`` and takes each value in the cell models' 1 ns, so
the runner rescales the file to ns first (41 s for the SS file). A two-buffer
test showed each of these.

The annotated compile (``-gspecify -ginterconnect -Tmax``) then failed. Under
the 10 GB address-space limit that ``make bist-gatesim-sdf`` sets
(``BIST_SDF_MEMORY_KB``), Icarus stopped after 54 s with ``std::bad_alloc`` at
10,237 MB, where the zero-delay compile peaks at 6,408 MB. The SDF was never
read. Icarus 13 also warns ``Timing checks are not supported`` on every
``$setuphold`` of the cell models, so even a run that fitted would apply the
delays without reporting a setup or hold violation. At the zero-delay speed a
run already takes 22 minutes. An annotated run is therefore not feasible with
the installed simulators on this machine, and ``make bist-gatesim-sdf`` ends in
FAIL.

Not checked
-----------

* Delays of any kind, as described under Timing.
* A start while blocks are decoding. The start against traffic, the aborted
  blocks and the reopening after the test are covered by the RTL bench's
  ``mbist_pin`` and ``mbist_packet`` runs, and by top sign-off run 7's
  gate-level runs of the top's final netlist, in which the lanes are RTL. They
  were not run on the lanes' netlists.
* Random start states. Icarus starts every flop unknown, and the runs did not
  repeat from random values.
* Faults other than stuck-at bits on read, and faults in more than five of the
  48 macros. No fault in the checkerboard background alone was planted.
* A change of ``bist_sel`` in fewer than 32 cycles, and ``bist_start`` held
  high through reset.

Top build 7
-----------

After the repair of the MBIST start (``runs/mbist-start-repair.rst``), the five
cases ran again on top sign-off 13's netlist of top build 7 (``sha256``
``baa8e5139d11796c``) with lane sign-off 13's (``c1579da95301b93d``), four at a
time. All passed, and ``bist_done`` came one cycle sooner than on top build 5
(5,214 cycles from the pin and 5,215 from a packet there)::

    case                 cycles  result  wall s  peak MB
    pin                    5213  PASS      1613     2798
    packet                 5214  PASS      1543     2797
    counter_upper          5213  PASS      1595     2797
    weight_lower           5213  PASS      1606     2798
    two_macros             5214  PASS      1425     2797
    BIST GATESIM PASS: 5 runs, every macro as expected

The runs took about 27 minutes each, four at once beside the top's sign-off.

Top build 7 with ECO 13
-----------------------

Top build 7's ECO stage was run again with the committed flow (top ECO 13,
``runs/mbist-start-repair.rst``). The five cases ran on top sign-off 14's
netlist (``sha256`` ``2c5ffc30778c8dd2``) with lane sign-off 13's
(``c1579da95301b93d``), four at a time, and all passed with the same cycle
counts as on top ECO 12's netlist::

    case                 cycles  result  wall s  peak MB
    pin                    5213  PASS      1020     2797
    packet                 5214  PASS       984     2797
    counter_upper          5213  PASS      1019     2797
    weight_lower           5213  PASS      1009     2797
    two_macros             5214  PASS      1024     2797
    BIST GATESIM PASS: 5 runs, every macro as expected

Each run took about 17 minutes, four at once and then the fifth, so
``make bist-gatesim`` took 34 minutes, beside top sign-off 15.
