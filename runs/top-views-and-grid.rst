Lane views, top grid and the top's third build
==============================================

Top sign-off run 2 and flat timing left the failures listed at the end of
``runs/top-channel-routing.rst``. This record gives the causes found, the
changes, and the third build of the top from synthesis with them.

Causes
------

Flat timing put the lanes' registers 150 to 170 ps after the top's. The lane's
views had been written from a session in which ``extract_parasitics`` had run
but the timer still had no wire parasitics: every wire delay in the views was
zero. Read back as SPEF, the same extraction gives sign-off's figures. The
mean clock arrival of the lane's registers from its pin then rose from
173.7 ps to 282.5 ps at SS, and the clock tree path arcs from 97 to 237 ps to
174 to 339 ps. The top had balanced its trunk to the midpoint of those arcs
(184 ps), not to the registers' mean. The views also still carried the
constraints' driving cell on the clock port: ``set_drive 0`` after
``set_driving_cell`` does not take it off.

The port hold misses at sign-off came from the reference register of the port
delays. ``at_mean_arrival`` picks it when the constraints are read, and the
groute, route and ECO stages read them before any parasitics, so the flow
counted the port budgets from a register whose arrival lay about 50 ps from
the mean on the routed wires.

The IR drop was in the M8 and M9 straps. Both layers have 0.4 ohm a square,
and with one 1.6 um strap of each rail every 50 um, the current of each bump
crossed up to 25 um of strap (about 6 ohm). Each bump was also a single
1.6 um feed point.

The 80,657 V6 spacing markers were nearly all (80,546) in the hub and the
channels, in the stacks from the M2 rails to the M7 straps, and 111 were over
the lanes. pdngen puts V6 cuts 34 nm apart there too.

The LVS short and the M5 bends were the stacks' M5 pads on the top row's rail
at the notch, which overlapped the m_axis pins, and the M5 spacing markers were
the same pads on the bottom row's rail, 40 nm above the bottom pins. The rail
shorts were the rails on the row boundary at each lane's bottom edge, which
reached 9 nm into the lane's obstruction.

Changes
-------

* ``flow/lane/views.tcl`` writes the extraction as SPEF and reads it back,
  reads the constraints with the clock port left out of ``set_driving_cell``,
  and writes the registers' mean clock arrival beside each view
  (``cmd_lane_*_clock.txt``). ``flow/top/cts.tcl`` balances to that mean.
* The groute, route and ECO stages read the constraints after the parasitics,
  and the route and ECO stages read the SPEF again after them.
* ``repair_design`` runs with scan_en and the bist_en register free of case
  analysis (``repair_design_all_modes``).
* The top grid: M8 and M9 straps of 1.8 um, one pair every 12 um on each
  layer; ``-cut_pitch {0.34 0.08}`` on the M2 to M7 stacks and the lanes' M6 to
  M7 arrays. The bumps (``scripts/power_sources.py``) stand on a 50 um pitch
  for each rail, the rails staggered by 25 um, each a 16 um pad feeding its
  rail's straps under it at points 2 um apart.
* The floorplan starts the rows three rows above the bottom edge and ends them
  at least 0.7 um below the notch, cuts the rows that touch a lane's top or
  bottom edge, and starts the notch's M1 to M6 obstructions 0.1 um inside the
  notch.

On the new pdn database the V6 cuts stand at least 48 nm apart.

Top build 3
-----------

The top was built again from synthesis against the new views. The tree put the
lane pins at 578 to 597 ps at SS, so the lanes' registers (plus 282.5 ps) land
within about 15 ps of the top's mean of 862.9 ps. Placement timing before the
tree is not comparable with earlier runs, since the views now carry the lanes'
real insertion against an ideal top clock.

================ ============ ========== =========== ======== ==========
Stage            Setup at SS  TNS        Hold at FF  Overflow Area (um2)
================ ============ ========== =========== ======== ==========
clock tree       -33.6 ps     -294 ps    +11.8 ps    not run  not read
global route     +1.7 ps      0          +11.9 ps    0        not read
================ ============ ========== =========== ======== ==========

The worst path after the tree was ``m_axis_tready`` into the output slice's
data registers, through a hold buffer at the port and a NOR2x1 driving the
slice's 70 enables; repair at global route closed it.

Detailed route and ECO
----------------------

Detailed routing took 73 minutes on 8 threads (peak 26 GB) and left no marker
(12,443 after the first pass, 2,855, 2,100, 164, 30, then 0). On its
extraction the routed top had setup -32.7 ps at SS (TNS -804 ps) and hold
-26.6 ps at FF and -34.8 ps at SS, the worst hold a scan shift path between
two stages of lane 5's BIST pipe.

The timing ECO (``TOP_ECO_REPAIR=timing``) repaired on those wires to setup
+3.5 ps and hold +12.0 ps (estimated), and 495 nets were to be routed again.
The router stopped twice on a scan enable pin of a collector register without
an access point (DRT-1231), each after 14 minutes, and the third attempt
started from the wires that the stopped ones had left. It ended after its 20
passes with 2,643 markers (1,375 shorts, 251 of them on VDD), spread over the
hub, and stood at 2,643 for its last 17 passes. Its extraction gave setup
+2.3 ps and hold -3.5 ps at FF. That database was not signed off. The ECO
stage's default is now ``none``, which keeps the routed database and only
renames the nets that share a cell's name and writes it; its extraction gave
setup -34.2 ps at SS and hold -31.0 ps at FF and -47.2 ps at SS.

Top sign-off run 3
------------------

``signoff run signoff/cmd_top.toml`` judged the routed database of build 3,
written by the ECO stage with ``TOP_ECO_REPAIR=none``. It ended
``SIGNOFF FAIL`` with 21 items passed, among them routing, LVS, DRC (922 of
4,608 windows judged, no V6 marker), equivalence, gate simulation, the
constraint and exception checks, placement, the grid, power (469.1 mW),
mutants, coverage and the bench. The misses, each in ``signoff/pending``:

============================ ==============================================================
Item                         Figure
============================ ==============================================================
setup                        -34.2 ps at SS in func and mbist, 53 endpoints, lane 0's output
                             station into its second slice
hold                         -47.2 ps at SS, -39.2 ps at TT, -31.0 ps at FF (25 endpoints),
                             the worst from hub_rst_n into lane 0's second reset stage
signal slew                  0.391 ns at SS on 205 pins, 0.351 ns at FF on 45
clock slew at TT             163.7 ps on 3 of 5,193 clock pins, at
                             g_link[2].u_return_pipe.out_control[0]
port skew                    59.9 ps against 58.8 ps on one of 242 port registers
IR drop, func and mbist      2.17% on VDD, 2.30% on VSS against 2%; hub cells 1.26%
============================ ==============================================================

Flat timing (``make flat-timing``) on the same netlists and the sign-off
parasitics gave setup -78.1 ps at SS (82 endpoints) and hold -47.2 ps at SS
and -31.0 ps at FF (95 endpoints); the lanes' registers sat 110 ps from the
top's mean clock arrival (170 ps in build 2). The scan flush of the final
netlist passed on all 36 chains.

What the next build changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The route and ECO stages extract with the kit's via resistances
  (``flow/common/cuts.tcl``): the platform's stand in the database in
  kilohms, so the flow's extraction of build 3 left the vias out. That may
  be part of the gap between the flow's hold on the routed top (-34.8 ps at
  SS) and sign-off's (-47.2 ps); it was not measured apart.
* Global route repairs setup with a margin of 30 ps, the size of the change
  from global route to the routed wires in build 3.
* A new ECO choice, ``TOP_ECO_REPAIR=reroute``, repairs on the extracted
  wires, with margins of 10 ps for setup and 20 ps for hold, and then routes
  the whole top again, globally and in detail, with the route stages'
  settings, instead of routing only the changed nets, which did not converge.
  It has not been run on the top yet; the default stays ``none``.
* The grid has an M8 and M9 pair every 8 um (12 um before).

Top build 4
-----------

The lane was built again from synthesis on this machine and its views
written again (mean register arrival 282.6 ps at SS, 181.4 ps at FF). The
first attempt at the top's fourth build also had an M7 pair every 5.4 um,
which would double the V6 arrays over the lanes. Its tree met setup
(+0.7 ps at SS) and hold (+12.0 ps at FF), but global route (top groute 12)
left 20 overflows after ten iterations, at the corner of the notch where the
s_axis pins enter, and the repair's incremental routing then stopped
(GRT-0232). The M7 straps went back to 10.8 um and the top was built again
from the grid.

With the grid back at 10.8 um, the tree came out as in the first attempt
(setup +0.7 ps at SS, hold +12.0 ps at FF, top registers 854 to 906 ps at SS
against the lanes' 282.6 ps plus their pin arrivals), and global route (top
groute 13) left no overflow, with setup -120.6 ps at SS and hold -11.0 ps at
FF before repair. Repair met the setup margin (+30.1 ps), but hold repair at
a 35 ps margin found 4,280 endpoints and had not finished after
35 minutes, routing each change incrementally, so it was stopped. The
hold margin at global route is now 20 ps.
A second attempt at a 20 ps margin found 1,787 endpoints and had not ended
after 55 minutes either. The same database repaired under the tree's 12 ps
(top groute 14) found 189 endpoints, ended in 28 minutes in all, and left no
overflow, setup +8.4 ps at SS and hold +12.0 ps at FF (+27.2 ps at SS). The
hold margin at global route is back at 12 ps.

Detailed routing at 12 threads took 72 minutes, including the pin access and
decap fill, and left no marker (12,108 after the first pass). The route
stage's extraction, now with the kit's via resistances, gave setup -22.7 ps
at SS (TNS -214 ps) and hold -17.3 ps at FF and +3.7 ps at SS (top route 4),
against -32.7 ps and -26.6 ps in build 3. The ECO stage ran with its default,
``none``, so the routed database was signed off as it is.

Top sign-off run 4
------------------

``signoff run signoff/cmd_top.toml`` on build 4 ended ``SIGNOFF FAIL`` with 24 checks passed (3,644 s for DRC).
Routing, LVS, equivalence, gate simulation, the constraint and exception
checks, placement, the grid, power, mutants, coverage and the bench pass, and
DRC passes on 922 of 4,608 windows. Synthesis gave 19,775 cells; cell area
4,055.9 um2, wire 925,590 um, power 469.5 mW. The items that the run judged against ``signoff/pending``:

============================ ==============================================================
Item                         Figure
============================ ==============================================================
setup                        -24.7 ps at SS in func and mbist, 24 endpoints (-265 ps in
                             all), lane 0's feed station in_ready into its first slice
hold                         -15.6 ps at FF in every mode, 4 endpoints, the worst from the
                             port scan_in[0] into u_lane0; TT and SS pass
signal slew                  0.470 ns at SS on 296 pins, 0.448 ns at TT on 17, 0.438 ns at
                             FF on 11, the worst at _30742_/B
clock slew at TT             passes (163.7 ps on 3 pins in run 3)
port skew                    passes (59.9 ps on one register in run 3)
IR drop, func                1.85% on VDD, 1.72% on VSS, within 2% (2.17% and 2.30%)
============================ ==============================================================

The clock slew, port skew and IR items failed only on their pending rows,
under which nothing failed any more; those rows are removed, so the run's
verdict reflects stale rows as well as the open timing and slew.

The MBIST variant (``signoff/cmd_top_mbist.toml --only power,ir``) gave
468.7 mW and 1.85% on VDD and 1.72% on VSS, within the 2%, against 2.17% and
2.30% in build 3. With the M8 and M9 pair every 8 um, each 16 um bump pad
lies over two straps of its rail, so the feed points rose to 2,610 on VDD and
2,178 on VSS (``signoff/cmd_top_bumps.toml``, written again by
``scripts/power_sources.py`` from the new grid). That run failed only on its
pending row, under which nothing failed any more, so the row is removed; the
port skew and clock slew rows of the top went the same way.

Flat timing (``make flat-timing``) on the sign-off netlists and parasitics of
both levels:

========= ========= ========= ======== ========= ========== ============
Session   Setup WNS Setup TNS Failing  Hold WNS  Clock mean Lane offset
========= ========= ========= ======== ========= ========== ============
func SS   -70.0 ps  -697.7 ps 45       +15.4 ps  840.8 ps   75.1 ps
func FF   +169.2 ps 0         0        +0.4 ps   536.4 ps   91.4 ps
mbist SS  -70.0 ps  -697.7 ps 45       +15.4 ps  840.8 ps   75.1 ps
mbist FF  +169.2 ps 0         0        +0.4 ps   536.4 ps   91.4 ps
shift SS  +3,585 ps 0         0        +15.4 ps  840.8 ps   75.1 ps
shift FF  +4,336 ps 0         0        +0.4 ps   536.4 ps   91.4 ps
========= ========= ========= ======== ========= ========== ============

The worst setup path starts at the port scan_in[17] and ends in lane 4's
feed slice. Flat hold passes where the top's own run reads -15.6 ps at FF on
four port paths; why the two differ on those ports was not examined.
The scan flush of the final netlist (``make scan-flush-top``) passed on all
36 chains.

Top ECO 3: the whole-top reroute on build 4
-------------------------------------------

``make top-gds TOP_ECO_REPAIR=reroute`` on build 4's routed database (flow
commit 0860fce). On the route stage's extraction the slew repair inserted 120
buffers in 93 nets, the setup repair (20 ps margin) resized five cells and
the hold repair (20 ps margin) inserted 1,557 hold buffers; the ECO then
estimated setup +27.9 ps at SS and hold +20.0 ps at FF. All 24,173 signal nets
were taken off and routed again, globally and in detail with 12 threads (92
minutes); the router left no marker and every row site was filled. The ECO's
own extraction of the result:

========================= ============ ============
Figure                    Route 4      ECO 3
========================= ============ ============
setup at SS               -22.7 ps     -108.8 ps
setup TNS at SS           -214 ps      -3,307 ps
hold at FF                -17.3 ps     +0.6 ps
hold at SS                +3.7 ps      +3.5 ps
router markers            0            0
========================= ============ ============

Hold was repaired, but setup got worse on the same path as before, lane 0's
feed station in_ready into its first slice's data registers. The log shows
why the estimate was wrong: with the SPEF read and no estimate made in that
session, the resizer timed every net it changed on wire load models
(EST-0027), without its wire. On the worst path one of the slew repair's
buffers, a BUFx2, drove 35 fF of routed wire with 287 ps of slew at SS, and
an AO21x2 drove 40 pins with 260 ps. The result was not signed off and is not
kept: the build's final database is build 4's routed database again
(``TOP_ECO_REPAIR=none``). A second run was started with the setup repair by
sizing only; its repair gave the same counts and estimates as the first (the
setup repair had not buffered in the first run either), so it was stopped during detailed
routing. The reroute needs a wire estimate for the nets that the repair
changes before it can be used.

Top ECO 4: sizing and a few hold buffers on build 4
---------------------------------------------------

``make top-gds TOP_ECO_REPAIR=sizing`` leaves out the slew repair, repairs
setup by sizing only (10 ps margin) and hold with a 5 ps margin, on the route
stage's extraction. It resized 7 cells (three up, four threshold voltage swaps)
and inserted 11 hold buffers; the repair estimated setup +10.3 ps at SS and
hold +5.6 ps at FF, again with the changed nets timed without their wire.
Of the 46 nets to route again, the incremental detailed route left 565
markers after its first pass (about 17 minutes, over the whole top) and about
500 at 60% of its second. The first run was killed for memory while a lane
sign-off run shared the machine; the second was stopped during its second
pass, since it would not have finished in the session. Nothing from it is
kept, and build 4's routed database stays the signed-off top.

Top ECO 5: cell swaps on the routed wires of build 4
----------------------------------------------------

``make top-gds TOP_ECO_REPAIR=vt`` (``flow/top/vt.tcl``, flow commit c2e6da1,
whose ECO logic the run used before two comment edits) changes no wire. It
times build 4's routed database on the route stage's extraction with the SL
libraries loaded and ``scan_en`` free (setup from ``scan_en`` and into the scan
inputs left out, since sign-off times those at 100 MHz), and swaps cells only
for others of the same outline:

- setup: the cells of the paths below +5 ps at SS go to SL, the slowest stage
  first; 10 swaps, all on lane 0's feed station in_ready path but one;
- slew: the drivers of the 296 pins over 0.32 ns at SS go to SL; 91 swaps,
  37 pins stay over;
- hold: the cells of the four failing paths at FF (the ports scan_in[0..3]
  into lane 0) go to R, and one BUFx2 on each becomes the hold buffer
  HB2xp67 of the same width, where each routed pin's access point lies inside
  the hold buffer's pin; 3 and 4 swaps. The BUFx4 input buffers' output
  access point lies outside HB4xp67's output pin, so those were not swapped.

Each swap was kept only if the worst setup slack at SS stayed at or above
the lower of its value and +5 ps and no hold path fell further below +2 ps.
The ECO took four minutes. A first version also swapped the BUFx4 buffers to
HB4xp67 and routed their eight nets again; the detailed router's first pass
over the whole top took 16 minutes and left 307 markers, so that run was
stopped and the version that routes nothing was run.

========================= ============ ============
Figure                    Route 4      ECO 5
========================= ============ ============
setup at SS               -22.7 ps     +11.5 ps
setup TNS at SS           -214 ps      0
hold at FF                -17.3 ps     +2.1 ps
hold at SS                +3.7 ps      +3.0 ps
slew pins over, SS        296          37
SL cells                  0            101 of 25,786
========================= ============ ============

The figures are the ECO's own extraction of the saved database, with the
lane views of lane build 5.

Top sign-off runs 5 and 6: stopped
----------------------------------

Run 5 (``signoff run signoff/cmd_top.toml`` on ECO 5, lane build 5 under the
top) was killed by the kernel for memory about 20 minutes in, while the lane's
detailed routing for build 8 shared the machine. Before that its slack group
had passed setup and hold in every mode and corner, and failed only on the
two pending rows for setup and hold, which then had nothing under them; slew
stood at 0.459 ns at SS on 37 pins, 0.443 ns at TT on 15 and 0.435 ns at FF
on 11.

With lane build 8 signed off, ``build/cmd_lane`` was switched to it and the
ECO was run again on build 4's routed database with build 8's views (the same
swaps but one, and the same extracted figures). Run 6 failed the macros
check: the top's database held the lane abstract of build 5, whose
obstructions end 36 nm lower than build 8's, and sign-off compares the two.
It was stopped there. The ECO stage now reads the current lane LEF as a
library of its own, checks that its size and pins equal the old abstract's,
moves the eight lanes to it and removes the old one (flow commit 5dace97).

Top sign-off run 7: ECO 5 with lane build 8
-------------------------------------------

``signoff run signoff/cmd_top.toml --record`` on the ECO with the refreshed
lane abstract, lane build 8 under the top (its run 10 is ``SIGNOFF PASS``)::

    SIGNOFF FAIL cmd_top (not signed off): 27 passed; failed: routing; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

========================= ============ ============
Figure                    Run 4        Run 7
========================= ============ ============
setup at SS               -24.7 ps     +11.5 ps
hold at FF                -15.6 ps     +2.1 ps
hold at SS                pass         +2.4 ps
slew pins over, SS        296          37
worst slew, SS            0.470 ns     0.459 ns
clock latency at SS       not read     799 ps
clock skew                not read     92 ps
clock slew at TT          pass         46.9 ps
IR drop, VDD / VSS        1.85 / 1.72% 1.85 / 1.73%
power, func               not read     470.5 mW
routing markers           0            7
DRC                       pass         pass
levels                    open         pass
========================= ============ ============

The routing check found 7 spacing markers on M2 to M6 between the nets
_09064_, net12615, net11818 and net11928 and lane 2's abstract, all at
y 237.77 to 237.80 um, which is lane 2's top edge: the top was routed around
lane build 5's abstract, whose obstructions end 36 nm lower than build 8's.
An own reading of lane build 8 found no cell and no supply wire above build
5's edge, so a routed signal wire of the lane reaches it. The four nets need
routing again; the ECO cannot yet route without a pass over the whole top.
Of the 37 slew pins at SS, 22 hang on the placement stage's BUFx4 waypoint
buffers (already SL), 9 on u_mbist_ctrl.select_q[1] and 4 on one feed slice
register. The MBIST IR variant on the same database read 1.85% on VDD and
1.73% on VSS at 469.6 mW. Flat timing (``make flat-timing``) on this run's
netlist and parasitics and lane run 10's read setup -34.7 ps at SS in func and
mbist (20 endpoints, -348 ps in all), hold +13.0 ps at SS and +2.1 ps at FF,
shift passing; the scan flush of the final netlists passed on all 36 chains.
