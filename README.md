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

The design is **not signed off** as a whole: the lane is, the top is not.
Both levels are routed to GDS and have had whole `signoff run`s in all three
modes. Lane build 8, built by the flow of commit `c2e6da1`, is signed off:
lane sign-off run 10 ended `SIGNOFF PASS` with 28 checks passed, and its
figures are recorded in `runs/signoff.csv` (`runs/lane-signoff.rst`). Top
build 4 (flow of commit `8564dc0`) has an M8 and M9 mesh every 8 um and was
routed around lane build 5's abstract; its timing ECO (top ECO 5) swaps cells
for others of the same outline on the routed wires and routes nothing again,
and the ECO stage takes the current lane's abstract (flow commit `5dace97`).
Top sign-off run 7, on that ECO with lane build 8 under the top, ended
`SIGNOFF FAIL`: setup, hold, LVS, DRC, IR drop, clocks, macros and the level check
pass; signal slew (0.459 ns at SS on 37 pins) is open, and routing fails on 7
spacing markers between four top wires and lane 2's abstract, whose
obstructions in lane build 8 reach 36 nm higher than in build 5
(`runs/top-views-and-grid.rst`). The RTL is frozen at commit `989c6db` (see
RTL freeze below). The bench and mutant figures come from commit `a4d6eef`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoded output | at least 7,980 bits per 1,000 cycles | 8,000 | bench `test=workload` |
| MBIST, start to done | at most 8,000 cycles | 5,243 | bench `test=mbist_pin` |
| Lane synthesized cells, buffers aside | 52,000 planned, 78,000 allowed | 66,806 (72,170 with buffers) | lane sign-off run 10 |
| Top synthesized cells, buffers aside | 28,000 planned, 42,000 allowed | 18,615 buffers aside; 19,775 with buffers, lanes as 8 cells | top sign-off run 7 |
| Lane setup at SS, func and mbist, routed | at least 0 | +4.3 ps | lane sign-off run 10 |
| Lane setup at SS, shift, routed | at least 0 | +5,523 ps | lane sign-off run 10 |
| Lane hold, every mode, routed | at least 0 | +8.2 ps (FF), +23.2 ps (SS) | lane sign-off run 10 |
| Lane clock latency and skew | | 351 ps, 58 ps of skew | lane sign-off run 10 |
| Lane clock slew at TT | at most 60 ps | 52.6 ps, no pin over (build 8); 85.5 ps in build 5 and 71.9 ps in build 6 | lane sign-off runs 10, 6 and 7 |
| Lane signal slew and load | at most 0.32 ns, Liberty's load | pass at every corner | lane sign-off run 10 |
| Lane routing, DRC, LVS | no marker, open or short | pass | lane sign-off run 10 |
| Lane power, func workload | | 57.7 mW (36.0 mW in the SRAMs) | lane sign-off run 10 |
| Lane utilization | 54% planned | 56.7% routed, 82,359 cells | lane sign-off run 10 |
| Top global route | no overflow | 0 (setup +8.4 ps, hold +12.0 ps at FF) | top groute 14 (build 4), `runs/top-views-and-grid.rst` |
| Top setup at SS, routed | at least 0 | +11.5 ps in func and mbist, after top ECO 5 (-24.7 ps without it, run 4) | top sign-off run 7 |
| Top hold, routed | at least 0 | +2.1 ps (FF), +2.4 ps (SS), after top ECO 5 (-15.6 ps at FF without it) | top sign-off run 7 |
| Top signal slew and load | at most 0.32 ns, Liberty's load | 0.459 ns at SS on 37 pins (15 at TT, 11 at FF), 296 pins at SS before top ECO 5; load passes | top sign-off run 7 |
| Top port skew | at most 58.8 ps | pass, 28.6 ps | top sign-off run 7 |
| Top clock slew at TT | at most 60 ps | pass, 46.9 ps | top sign-off run 7 |
| Top routing | no marker, open or short | 7 spacing markers between four top wires and lane 2's abstract (lane build 8 under a top routed around build 5); no open, no short | top sign-off run 7 |
| Top LVS | no short or open | pass | top sign-off run 7 |
| Top DRC | no marker beyond a stock block's | pass (258 rules) | top sign-off run 7 |
| SLVT share | at most 28% per level | lane 14.6% (12,056 of 82,359), top 0.4% (100 of 25,786, from top ECO 5) | lane ECO of build 8, top ECO 5 |
| Scan chains | 36, each within 10% of its level's mean | lane 4 of 1,743 to 1,744; top 4 of 1,298 to 1,299 | floorplan checks |
| Scan flush | every chain shifts a pattern | lane final netlist: 4 chains pass (lane build 8); top final netlist: 36 chains pass (top ECO 5) | `make scan-flush` |
| Coverage (lines, branches) | 90% each | lane 99.0%, 99.2%; top 99.0%, 99.0% | `signoff --only coverage` |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants` |
| Static IR drop, lane, func | at most 1% | 0.29% | lane sign-off run 10 |
| Static IR drop, lane, mbist | at most 1% | 0.30% (2.11 mV), 52.3 mW over the march | `signoff/cmd_lane_mbist.toml --only power,ir`, lane build 8 |
| Static IR drop, top, func | at most 2% | 1.85% on VDD, 1.73% on VSS, 470.5 mW | top sign-off run 7 |
| Static IR drop, top, mbist | at most 2% | 1.85% on VDD, 1.73% on VSS, 469.6 mW | `signoff/cmd_top_mbist.toml --only power,ir`, top ECO 5 |
| Flat timing across both levels | no negative slack | setup -34.7 ps at SS in func and mbist (20 endpoints, -348 ps in all; -70.0 ps before top ECO 5); hold +13.0 ps at SS, +2.1 ps at FF; shift passes; lane offset 73.5 ps | `make flat-timing`, top sign-off run 7 with lane sign-off run 10 |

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
- Lane build 8 is signed off: lane sign-off run 10 (whole, all three modes)
  is `SIGNOFF PASS` with 28 checks passed, and `runs/signoff.csv` holds its
  figures. Its clock tree stage brings leaf buffers more than 30 um from
  their registers to the registers' centre and splits leaves whose registers
  span more than 60 um; clock slew is 52.6 ps at TT (`runs/lane-signoff.rst`).
- The top through every stage to GDS: the designed clock trunk with a tap at
  every lane pin, balanced to the lanes' mean register arrival from their
  views; a placement that keeps every net in the channels; global routing
  without overflow; detailed routing without markers; fill and stream; a
  timing ECO by cell swaps on the routed wires (top ECO 5: 10 cells to SL for
  setup, 91 slew drivers to SL, 3 cells to R and 4 buffers to hold buffers of
  the same width for hold), which closed setup and hold at every corner.
- A whole `signoff run` of the top in all three modes on every build, and the
  MBIST IR variant of both levels. Every miss stands in `signoff/pending`.
- The own checks: four-state reset check at both levels, elaboration at
  `N_MODELS` = 2, 3 and 4, the floorplan and scan checks of both levels, the
  scan flush on the final netlists (and its failure on a chain with one scan
  input moved), flat timing and the clock report across both levels on the
  sign-off runs' netlists and parasitics (`scripts/flat_timing.py`), the top's
  bump feed points, and the MBIST power variants (`signoff/cmd_*_mbist.toml`).

Open (each sign-off item stands in `signoff/pending` with its figure):

- Top signal slew: 0.459 ns at SS on 37 pins, 0.443 ns at TT on 15 and
  0.435 ns at FF on 11 (top sign-off run 7). 22 of the SS pins hang on the
  placement stage's BUFx4 waypoint buffers over long channel wires, already
  SL, and 9 on u_mbist_ctrl.select_q[1]. The next size is wider and needs new
  wires, and no top ECO that routes again has converged: the ECO's detailed
  routing of even eight nets took 16 minutes a pass over the whole top and
  left 307 markers after its first (`runs/top-views-and-grid.rst`).
- Top routing: 7 spacing markers on M2 to M6 between four top nets and lane
  2's abstract at its top edge. The top was routed around lane build 5's
  abstract, and lane build 8's obstructions reach 36 nm higher. Those nets
  need routing again, or the top a build on lane build 8's abstract.
- Flat timing across both levels (`make flat-timing`) fails setup at SS in
  func and mbist: -34.7 ps on 20 endpoints, the worst from the port
  scan_in[17] into lane 4's feed slice, then the top's output slice. Hold
  passes at SS (+13.0 ps) and FF (+2.1 ps), and shift passes. The lanes'
  registers sit up to 73.5 ps from the top's mean clock arrival at SS.
- Top sign-off run 7 ended `SIGNOFF FAIL` on routing; its figures are in
  `runs/signoff.csv`, but the top is not signed off.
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
