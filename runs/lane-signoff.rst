Lane sign-off runs
==================

Two whole runs of ``signoff run signoff/cmd_lane.toml`` judged the routed lane
of ``runs/lane-routing.rst`` in ``func``, ``mbist`` and ``shift``.

First run
---------

The first run failed routing, DRC and LVS by the thousands, against the
router's own 2 markers::

    fail rules/Min_Area/M2: 21182 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 22519 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

The ECO stage had extracted the routed lane before it wrote the database, and
extraction drops the router's patches (minimum area and via enclosure). The
stage now extracts only after it has saved, or before a repair that routes
again. Gate simulation also failed from every random start, on an assertion of
the top's collector that was armed on ``rst_n`` alone and fired before the
bench's reset. The collector's and dispatcher's checks now wait for a reset,
as the datapath's already did.

Second run
----------

The second run, on the lane written before extraction, passed 23 checks,
among them DRC, equivalence, the RTL comparison, crossings, power and IR drop::

    PASS  drc          3 of 3 items passed, 712 s
    FAIL  routing      5 of 6 items passed, 991 s
    FAIL  slack        52 of 54 items passed, 441 s
            fail setup/func/SS: -0.011074 ns, u_datapath.u_decoder.last_bit$_DFF_P_/QN
            to u_datapath.u_decoder.visit_node[8]$_DFFE_PP_/D; 28 of 15168 endpoints miss
    FAIL  clocks       12 of 15 items passed, 650 s
            fail slew/func/TT: 110.84 ps (at most 60), 31 of 6975 pins over
    FAIL  lvs          6 of 7 items passed, 290 s
            fail wells: 153 n-wells reach no tap (fill every row)
    SIGNOFF FAIL cmd_lane (not signed off): 23 passed; failed: gatesim, routing, lvs,
    slack, clocks, record

Gate simulation then failed only the two ``mbist_pin`` runs, because the SRAM
models did not recognise their own names in the flat netlist and planted no
fault. The models now compare the lane's instance and the path from the bank's
generate scope on.

====================== =========== ===========
Figure                 First run   Second run
====================== =========== ===========
Setup at SS (ns)       -0.011      -0.011
Hold at FF (ns)        +0.005      +0.005
Routing markers        28,002      2
DRC items failed       5           0
LVS items failed       2           1
Power, func (mW)       not read    57.3
IR drop, func (%)      not read    0.26
====================== =========== ===========

The SRAMs' timing views are typical only, so every path through them is an
estimate. The record check fails in both runs, since ``runs/signoff.csv`` has
not been written yet.

Third run
---------

The third run judged the lane of the third build (``runs/lane-routing.rst``)
and passed 23 checks, DRC among them::

    FAIL  lvs          7 of 8 items passed
            fail pending/wells: nothing fails under the pending row cmd_lane:lvs:wells: remove the row
    FAIL  electrical   13 of 19 items passed
            fail slew/func/FF: 37 pins over; worst _091360_/A2 0.3489 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.009525 ns, u_datapath.u_decoder.last_bit$_DFF_P_/QN to
            u_datapath.u_decoder.code_work[4]$_DFF_P_/D; 19 of 15168 endpoints miss
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 88.636 ps (at most 60), u_datapath.u_node_update.counter_wdata[30]$_DFF_P_/CLK
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row

The two fixed items (n-well taps, the M4 markers) failed only because their
pending rows were still listed, and the rows are now removed. A new miss is
signal slew: all 23 pins over at TT are loads of one BUFx10 with 79 loads,
whose routed wire is longer than the global route estimate.

====================== =========== =========== ===========
Figure                 First run   Second run  Third run
====================== =========== =========== ===========
Setup at SS (ns)       -0.011      -0.011      -0.0095
Hold at FF (ns)        +0.005      +0.005      +0.006
Clock slew at TT (ps)  not read    110.8       88.6
Routing markers        28,002      2           0
Untapped n-wells       not read    153         0
Power, func (mW)       not read    57.3        57.5
IR drop, func (%)      not read    0.26        0.29
====================== =========== =========== ===========

Gate simulation passed all 24 items in the whole run this time.

Fourth run
----------

The fourth run judged the lane after the threshold voltage ECO
(``runs/lane-routing.rst``), which swapped seven routed cells to their SLVT
twins. A first run failed only on the two setup rows of ``signoff/pending``,
under which nothing failed any more; with them removed the run ended::

    SIGNOFF OPEN cmd_lane (not signed off): 26 passed; open: clocks, electrical, record
    OPEN  electrical   16 of 19 items passed
            fail slew/func/FF: 36 pins over; worst _091360_/A2 0.3461 ns (at most 0.32)
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 87.491 ps (at most 60), u_datapath.u_node_update.counter_wdata[30]$_DFF_P_/CLK

====================== ===========
Figure                 Fourth run
====================== ===========
Setup at SS (ns)       +0.0042
Setup at SS, shift     +5.524
Hold at FF (ns)        +0.0074
Hold at SS (ns)        +0.0179
Clock latency (ns)     0.352
Clock skew (ns)        0.045
Clock slew at TT (ps)  87.5
Routing markers        0
Power, func (mW)       57.5
IR drop, func (%)      0.29
====================== ===========

The signal slew now passes at TT and SS; at FF the 36 loads of ``place20151``
still see 0.346 ns. The clock leaves and that buffer were already swapped, so
what remains is their wire: a fix needs the clock leaves near the counter banks
split and that buffer's 79 loads shared, before routing.

The MBIST variant (``signoff/cmd_lane_mbist.toml --only power,ir``) on the same
lane gave 52.4 mW and 0.30% (2.11 mV) of static IR drop.

Fifth and sixth runs
--------------------

The lane was built again from synthesis on a new machine with the flow of
commit ``8564dc0``, whose lane stages are those of the fourth run. Its
threshold voltage ECO swapped 16 routed cells (seven before), among them
clock leaves near the counter banks, and left setup +3.8 ps at SS and hold
+4.5 ps at FF on its own extraction; the SLVT share is 14.4% (11,854 of
82,218 cells). The fifth run failed only on the pending row for signal slew,
which now passes at every corner, so that row is removed::

    SIGNOFF FAIL cmd_lane (not signed off): 26 passed; failed: electrical; open: clocks, record
            fail pending/slew/*: nothing fails under the pending row cmd_lane:electrical:slew/*: remove the row

A run with ``--record`` then wrote the lane's figures to ``runs/signoff.csv``,
and the sixth run, with the record's pending row removed, ended::

    SIGNOFF OPEN cmd_lane (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 85.532 ps (at most 60), u_datapath.u_node_update.counter_wdata[30]$_DFF_P_/CLK; 28 of 6975 pins over

====================== ===========
Figure                 Sixth run
====================== ===========
Setup at SS (ns)       +0.0038
Setup at SS, shift     +5.524
Hold at FF (ns)        +0.0055
Hold at SS (ns)        +0.0196
Clock latency (ns)     0.352
Clock skew (ns)        0.046
Clock slew at TT (ps)  85.5
Routing markers        0
Power, func (mW)       57.5
IR drop, func (%)      0.29
Utilization (%)        56.6
====================== ===========

The MBIST variant (``signoff/cmd_lane_mbist.toml --only power,ir``) on this
lane gave 52.4 mW and 0.30% (2.11 mV) of static IR drop.

Seventh run: clock leaves split (lane build 6)
----------------------------------------------

The sixth run's clock slew misses sat on leaves of the gated node_clock trees,
BUFx16f buffers with 8 to 11 registers over 76 to 105 um of half perimeter.
Lane build 6 (flow commit ``0860fce``) was built from build 5's placement, in
its own build folder, with two changes: the clock tree stage splits every
leaf whose registers span more than 60 um (45 new buffers), and the
extraction that the threshold voltage ECO times on now has the kit's via
resistances, as sign-off's has. The ECO swapped 7 cells; the SLVT share is
14.8% (12,149 of 82,232 cells). Top build 4 was not built again on this
lane, so the top's figures still rest on lane build 5.

``signoff run`` on a copy of ``signoff/cmd_lane.toml`` that names build 6's
files, with its own output folder, ended::

    SIGNOFF OPEN cmd_lane (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
            fail slew/func/TT: 71.912 ps (at most 60), u_datapath.u_node_update.g_counter[2].depth_three[34]$_DFF_P_/CLK; 12 of 6975 pins over

====================== =========== ===========
Figure                 Sixth run   Seventh run
====================== =========== ===========
Setup at SS (ns)       +0.0038     +0.0033
Setup at SS, shift     +5.524      +5.522
Hold at FF (ns)        +0.0055     +0.0054
Hold at SS (ns)        +0.0196     +0.0263
Clock latency (ns)     0.352       0.353
Clock skew (ns)        0.046       0.052
Clock slew at TT (ps)  85.5        71.9
Pins over 60 ps        28          12
Routing markers        0           0
Power, func (mW)       57.5        57.7
IR drop, func (%)      0.29        0.29
Utilization (%)        56.6        56.7
====================== =========== ===========

An own reading of build 6's final database with its extraction at TT showed
why 12 pins stay over: the split moved half of each leaf's registers to the
new buffer but left the first buffer where it was, up to 55 um from the half
it kept, and two BUFx12 leaves of 8 registers over 27 by 45 um, within the
60 um span, were not split. Build 7 (the eighth run, below) moved each buffer
to the centre of its half and split at the tree builder's 40 um cluster
diameter.

Eighth run: split buffers at their halves' centres (lane build 7)
-----------------------------------------------------------------

Lane build 7 (flow commit ``f35048a``) was built from build 5's placement in
its own build folder: each split now moves both buffers to the centre of their
halves, and leaves split at the 40 um cluster diameter (91 new buffers). The
ECO swapped 5 cells; the SLVT share is 14.3% (11,779 of 82,190 cells). On
its own extraction the ECO left setup +3.4 ps at SS and hold +3.3 ps at FF.
``signoff run`` on a copy of ``signoff/cmd_lane.toml`` that names build 7's
files, with its own output folder, gave for the clocks::

    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 63.467 ps (at most 60), u_datapath.u_node_update.g_counter[2].depth_three[34]$_DFF_P_/CLK; 11 of 6975 pins over

The 11 pins hang on two BUFx12 leaves of the node_clock trees of g_hold[11]
and g_hold[13], each with 7 registers, which the split did not touch; an own
reading of the final database puts their driver and registers over 27 by 45
um. Why the split passed them over was not examined in this session.

The run ended::

    SIGNOFF FAIL cmd_lane (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
            fail slew/func/SS: 20 pins over; worst load_slew2264/A 0.3651 ns (at most 0.32), u_datapath.g_weight_bank[1].u_wgt.macro_wdata[172]$_DFF_P_/SE 0.3649 ns (at most 0.32)

Signal slew, which passed in runs 6 and 7, failed at every corner (20 pins at
SS, 22 at TT, 33 at FF) on a load buffer of the scan enable's tree into the
weight bank's wrapper registers. Setup was +3.4 ps at SS, hold +3.3 ps at FF
and +24.0 ps at SS, clock latency 355 ps and skew 52 ps, power 57.7 mW, IR
drop 0.31%. Since build 6's verdict (OPEN on clock slew alone) is better than
build 7's, the clock tree stage is back to build 6's (60 um span, first buffer
left in place), and the committed flow builds lane build 6. Both the
uncovered BUFx12 leaves and the scan enable's slew are open for the next
build.

Ninth run: leaf buffers brought to their registers (lane build 8)
-----------------------------------------------------------------

An own reading of build 6's clock tree stage database explained the two
BUFx12 leaves: their seven registers lie within 12 um of each other, and the
leaf buffer stood 66 um away, where the tree builder's branch of the gated
node_clock tree ended. The registers' span was small, so the split passed them
over; the routed leaf wire made the edge slow. 32 leaves had their buffer more
than 30 um from their registers' centre.

Lane build 8 (flow commit ``c2e6da1``) keeps build 6's split (60 um span,
first buffer left in place) and, before it, moves every leaf buffer that
stands more than 30 um (``lane_clock_leaf_reach``) from its registers' centre
to that centre: 29 buffers moved, and the split then added 45. It was built
from build 5's placement in its own folder; its global route read -37.8 ps
at SS (build 6: -47.0), detailed routing left no marker, and the ECO swapped
2 cells. ``signoff run signoff/cmd_lane.toml --record`` on it (build 8 in
place of build 5 under ``build/cmd_lane``) passed the clock slew, 52.6 ps at
TT with no pin over, and failed only on the pending row that now has nothing
under it::

    FAIL  clocks       15 of 16 items passed
            fail pending/slew/*: nothing fails under the pending row cmd_lane:clocks:slew/*: remove the row

The row was removed and the run repeated (the tenth run, below).

====================== =========== =========== ===========
Figure                 Run 6       Run 7       Run 9
====================== =========== =========== ===========
Lane build             5           6           8
Clock slew at TT       85.5 ps     71.9 ps     52.6 ps
Pins over 60 ps        28          12          0
Setup at SS            +3.8 ps     +3.3 ps     +4.3 ps
Hold at FF             +5.5 ps     +5.4 ps     +8.2 ps
Hold at SS             +19.6 ps    +26.3 ps    +23.2 ps
Clock latency at SS    352 ps      353 ps      351 ps
Clock skew             46 ps       52 ps       58 ps
Power, func (mW)       57.5        57.7        57.7
IR drop, func (%)      0.29        0.29        0.29
Utilization (%)        56.6        56.7        56.7
Placed cells           82,218      82,232      82,359
====================== =========== =========== ===========

Tenth run: lane build 8 signed off
----------------------------------

The same command on the same build, with the clock slew row gone from
``signoff/pending``, ended::

    SIGNOFF PASS cmd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the ninth run (the same database), and
``--record`` wrote them to ``runs/signoff.csv``. The own scan flush of its
final netlist (``make scan-flush-lane``) passed on all four chains. Lane build
8 is now the lane under ``build/cmd_lane`` that the top uses.

Eleventh run: lane build 8 with the extra bench runs
----------------------------------------------------

``signoff/cmd_lane.toml`` gained the two runs under ``[[extra_bench]]`` (the
scan shift with the SRAM chip enable check, and the report order run) after
the tenth run. ``signoff run signoff/cmd_lane.toml -j 3 --record`` on the
same lane build 8 ended::

    PASS  bench        15 of 15 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 3352 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS cmd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the tenth run's, so ``runs/signoff.csv`` did not change. The
run took 56 minutes on three cores beside a top detailed route.
