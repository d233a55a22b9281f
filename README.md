# Pandanus-CMD

Pandanus-CMD is the nibble-parallel context-mixing decoder of a storage
accelerator, built in ASAP7 for 850 MHz. It takes compressed blocks and
configuration packets on a 64-bit AXI4-Stream input and returns decoded bytes
on a 64-bit AXI4-Stream output. Eight identical lane partitions (`cmd_lane`,
`u_lane0` to `u_lane7`) each decode four blocks at once with three context
models, a 15-node mixer, a squash stage and a range decoder that resolves one
bit per cycle. The top level (`cmd_top`) holds the packet dispatcher, the
output collector, the pipeline stations to the lanes and the MBIST controller
that tests all 48 SRAM macros at speed. The L-shaped die leaves its upper-right
quarter to a neighbouring DMA and CRC block.

![Routed top](doc/img/cmd_top_routed.png)

The routed top level (`cmd_top`, 958 x 479 um, signal layers M4 to M7): the
eight lanes in the L, the hub right of the inner corner, and the station buses
in the bottom channel, the middle channel and the widened column beside the
hub. The routed lane (152 x 227 um) is in `doc/img/cmd_lane_routed.png`.

The design is **not signed off**. Both levels are routed to GDS and have had
whole `signoff run`s in all three modes. The lane's sixth run ended
`SIGNOFF OPEN` with 28 checks passed, setup, hold, slew, DRC, LVS, routing,
IR drop and its run record among them; only its clock slew stays open
(85.5 ps at TT on 28 pins, and 71.9 ps on 12 pins in run 7, on lane build 6
with its clock leaves split). The
top's fourth build has an M8 and M9 mesh every 8 um, repairs setup at global
route with a 30 ps margin and was signed off as routed, without a timing ECO.
Top sign-off run 4 ended `SIGNOFF FAIL`: 24 checks passed, among them routing, LVS, DRC (922 of 4,608 windows), IR drop (1.85% on VDD, 1.72% on VSS), clock slew and port skew, whose failures in the verdict are only their pending rows, now removed; setup (-24.7 ps at SS), hold (-15.6 ps at FF on four port paths) and signal slew stay open on the routed database without a timing ECO. The RTL is frozen at
commit `989c6db` (see RTL freeze below). The lane figures come from lane
sign-off run 6, on the lane built by the flow of commit `8564dc0`, and the
top's from top sign-off run 4, on the top built by the flow of commit
`8564dc0` (`runs/top-views-and-grid.rst`); top build 4 uses lane build 5.
Lane sign-off run 7 is on lane build 6, built by the flow of commit
`0860fce`, whose lane stages the committed flow keeps; run 8 is on lane
build 7 (flow commit `f35048a`). Two timing ECOs of the top, a whole-top reroute and a sizing
repair, were run on build 4 at commits `0860fce` and `f35048a` and are not
kept. The bench and mutant figures come from commit `a4d6eef`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoded output | at least 7,980 bits per 1,000 cycles | 8,000 | bench `test=workload` |
| MBIST, start to done | at most 8,000 cycles | 5,243 | bench `test=mbist_pin` |
| Lane synthesized cells, buffers aside | 52,000 planned, 78,000 allowed | 66,806 (72,170 with buffers) | lane sign-off run 10 |
| Top synthesized cells, buffers aside | 28,000 planned, 42,000 allowed | 18,719 buffers aside (`runs/top-placement.rst`); 19,775 with buffers, lanes as 8 cells | top sign-off run 4 |
| Lane setup at SS, func and mbist, routed | at least 0 | +4.3 ps | lane sign-off run 10 |
| Lane setup at SS, shift, routed | at least 0 | +5,523 ps | lane sign-off run 10 |
| Lane hold, every mode, routed | at least 0 | +8.2 ps (FF), +23.2 ps (SS) | lane sign-off run 10 |
| Lane clock latency and skew | | 351 ps, 58 ps of skew | lane sign-off run 10 |
| Lane clock slew at TT | at most 60 ps | 52.6 ps, no pin over (build 8); 85.5 ps in build 5 and 71.9 ps in build 6 | lane sign-off runs 10, 6 and 7 |
| Lane signal slew and load | at most 0.32 ns, Liberty's load | pass at every corner | lane sign-off run 10 |
| Lane routing, DRC, LVS | no marker, open or short | pass | lane sign-off run 10 |
| Lane power, func workload | | 57.7 mW (36.0 mW in the SRAMs) | lane sign-off run 10 |
| Lane utilization | 54% planned | 56.7% routed, 82,359 cells | lane sign-off run 10 |
| Top global route | no overflow | 0 (setup +8.4 ps, hold +12.0 ps at FF) | top groute 14, `runs/top-views-and-grid.rst` |
| Top setup at SS, routed | at least 0 | -24.7 ps in func and mbist (24 endpoints, -265 ps in all), without a timing ECO | top sign-off run 4 |
| Top hold, routed | at least 0 | -15.6 ps at FF (4 endpoints, scan_in[0] into lane 0), without a timing ECO; TT and SS pass | top sign-off run 4 |
| Top signal slew and load | at most 0.32 ns, Liberty's load | 0.470 ns at SS on 296 pins (17 at TT, 11 at FF), without a timing ECO; load passes | top sign-off run 4 |
| Top port skew | at most 58.8 ps | pass | top sign-off run 4 |
| Top clock slew at TT | at most 60 ps | pass | top sign-off run 4 |
| Top routing | no marker, open or short | pass | top sign-off run 4 |
| Top LVS | no short or open | pass | top sign-off run 4 |
| Top DRC | no marker beyond a stock block's | pass on 922 of 4,608 windows | top sign-off run 4 |
| SLVT share | at most 28% per level | lane 14.4% (11,854 of 82,218), top 0% (the top loads no SLVT library) | `runs/lane-signoff.rst` (fifth build), top build 4 |
| Scan chains | 36, each within 10% of its level's mean | lane 4 of 1,743 to 1,744; top 4 of 1,298 to 1,299 | floorplan checks |
| Scan flush | every chain shifts a pattern | lane final netlist: 4 chains pass; top final netlist: 36 chains pass (top build 4) | `make scan-flush` |
| Coverage (lines, branches) | 90% each | lane 99.0%, 99.2%; top 99.0%, 99.0% | `signoff --only coverage` |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants` |
| Static IR drop, lane, func | at most 1% | 0.29% | lane sign-off run 10 |
| Static IR drop, lane, mbist | at most 1% | 0.30% (2.11 mV), 52.4 mW over the march | `signoff/cmd_lane_mbist.toml --only power,ir`, lane of run 6 |
| Static IR drop, top, func | at most 2% | 1.85% on VDD, 1.72% on VSS (2.17% and 2.30% in run 3) | top sign-off run 4 |
| Static IR drop, top, mbist | at most 2% | 1.85% on VDD, 1.72% on VSS, 468.7 mW (2.17% and 2.30% in build 3) | `signoff/cmd_top_mbist.toml --only power,ir`, top build 4 |
| Flat timing across both levels | no negative slack | setup -70.0 ps at SS in func and mbist (45 endpoints); hold +15.4 ps at SS, +0.4 ps at FF; lane offset 75 ps (110 in build 3) | `make flat-timing`, top build 4 |

The timing figures are the sign-off runs': OpenSTA on the extracted layout at
SS, TT and FF, 5% derate and the specification's uncertainty. The SRAM macros
have a typical view only, so every figure that rests on them is an estimate.

## RTL freeze

The RTL is frozen at commit `989c6db`. Its last change armed the top's
collector and dispatcher assertions only after a reset has been seen, because
gate-level runs from random starts failed on them before the bench's reset
(lane sign-off run, gatesim). No synthesized logic changed. From here on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Status

Closed:

- The specification (`doc/plan.rst`) with the coding scheme, cycle table,
  formats, MBIST, resets, sizes and floorplan derivation; the interface
  (`doc/interface.rst`); the review table (`doc/design_review.rst`, rows R1 to
  R11 and S1 to S6).
- The reference model (`model/`) and eight generated test cases
  (`tests/cases/`), decoded back from their files by the model's tests.
- The RTL of both levels at full size, `N_MODELS` = 3 (48 macros). The
  self-checking bench passes all twelve runs at both levels, coverage and
  mutants pass at both levels, and CI checks coverage at both levels.
- The lane through every stage to GDS: a designed clock tree whose macro
  branches lead the wrapper flops (`runs/lane-clock-tree.rst`), global routing
  without overflow, detailed routing without markers, a timing ECO that swaps
  the threshold voltage of routed cells only (16 cells in the fifth build),
  fill, stream, and the abstract views (LEF and one Liberty file per corner,
  each in a session of its own, from an SDC without a driving cell on the
  clock port, with the registers' mean clock arrival).
- Lane sign-off run 6 (whole, all three modes) is `SIGNOFF OPEN`: 28 checks
  pass, setup, hold, slew, DRC, LVS, routing, IR and the run record
  (`runs/signoff.csv`) among them; only the clock slew stands open.
- The top through every stage to GDS: the designed clock trunk with a tap at
  every lane pin, balanced to the lanes' mean register arrival from their
  views; a placement that keeps every net in the channels; global routing
  without overflow; detailed routing without markers; fill and stream.
- A whole `signoff run` of the top in all three modes on every build, and the
  MBIST IR variant of both levels. Every miss stands in `signoff/pending`.
- The own checks: four-state reset check at both levels, elaboration at
  `N_MODELS` = 2, 3 and 4, the floorplan and scan checks of both levels, the
  scan flush on the final netlists (and its failure on a chain with one scan
  input moved), flat timing and the clock report across both levels on the
  sign-off runs' netlists and parasitics (`scripts/flat_timing.py`), the top's
  bump feed points, and the MBIST power variants (`signoff/cmd_*_mbist.toml`).

Open (each sign-off item stands in `signoff/pending` with its figure):

- Top timing on the routed database of build 4, which has had no timing ECO:
  setup -24.7 ps at SS in func and mbist (24 endpoints), hold -15.6 ps at FF
  (4 endpoints, the worst from the port scan_in[0] into lane 0; TT and SS
  pass) and signal slew 0.470 ns at SS on 296 pins.
- Flat timing across both levels on build 4 (`make flat-timing`) fails setup
  at SS in func and mbist: -70.0 ps on 45 endpoints, the worst from the port
  scan_in[17] into lane 4's feed slice. Hold passes at SS (+15.4 ps) and FF
  (+0.4 ps), and shift passes. The lanes' registers sit up to 75 ps from the
  top's mean clock arrival at SS (110 ps in build 3).
- No run record for the top (`runs/signoff.csv` holds the lane's only), since
  its figures still move with the items above.
- The top's level check stays open while the lane's run is OPEN.
- Lane clock slew: 85.5 ps at TT on 28 of 6,975 clock pins near the counter
  banks in build 5 (sign-off run 6), the lane that top build 4 uses. Lane
  build 6 splits the clock leaves whose registers span more than 60 um and
  extracts with the kit's via resistances; its sign-off run 7 is
  `SIGNOFF OPEN` on clock slew alone, 71.9 ps on 12 pins
  (`runs/lane-signoff.rst`). Build 7, which also moved the first buffer to
  its half and split at 40 um, reached 63.5 ps on 11 pins in run 8 but
  failed signal slew on the scan enable's tree (0.365 ns at SS on 20 pins),
  so the flow is back to build 6's clock tree stage.
- The top's timing ECO does not work yet. Its repair, run on the route
  stage's extraction, times every net it changes without its wire (the
  resizer's EST-0027: no estimated parasitics, wire load models). The
  whole-top reroute of build 4 (top ECO 3) repaired hold (+0.6 ps at FF) but
  ended at -108.8 ps of setup; the sizing ECO (top ECO 4: 7 cells sized and
  11 hold buffers) left 565 markers after one pass of incremental detailed
  routing and was stopped. The incremental ECO of build 3 did not converge
  either. The signed-off top is therefore the routed database without an
  ECO (`runs/top-views-and-grid.rst`).
- The locked limits plan 52,000 lane cells and 28,000 top cells, twice the
  requirements' estimates of 26,000 and 14,000, so the size check is looser
  than the requirement (a pending row).

The mutant survivors that stay listed: at the lane, an inverted bit of the
model-0 hash (which only relabels each slot's words), an early abort entry of
slot 0 during the MBIST stop, and the lane output slice loading data while its
valid is low; at the top, the scan-mode chip-enable gate of a counter bank,
which the bench cannot reach with `scan_en` held at 0, and a collector report
order that needs a full output slice when a packet-started MBIST ends.

The lane is 2.6 times the 26,000-cell estimate, buffers aside. The
specification corrects the planned size. The locked limits plan 52,000 cells
for a lane and 28,000 for the top, twice the requirements' estimates, so the
size check is looser than the estimate.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, OpenSTA and Python 3 with pytest. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command is `make ci-test`, which `.ci/run` calls after installing
what it needs. Other targets:

| Target | What it does |
|---|---|
| `make model-test` | tests of the reference model and the case files |
| `make function-lane`, `make function-top` | `signoff --only lock,design,bench` |
| `make lane-final` | lane synthesis and the own stages to the routed, repaired and filled database and GDS |
| `make lane-views` | the lane's LEF and one Liberty file per corner from the final database |
| `make top-gds` | top synthesis and the own stages to the routed, repaired database and GDS |
| `make scan-flush`, `make flat-timing` | the own scan flush and flat timing on the sign-off runs' netlists |
| `make xcheck` | four-state reset check in Icarus |
| `make elaborate-models` | lane elaboration at N_MODELS = 2, 3 and 4 |
| `make signoff` | both levels to GDS, then `signoff run` on each and the own scripts |

`build/` is a link to a folder under `/var/cache`, made by hand.
