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

![Routed lane](doc/img/cmd_lane_routed.png)

The routed lane (`cmd_lane`, 152 x 227 um): the three counter banks along the
top edge, the weight banks stacked on the right edge and the logic below, with
signal wires on M2 to M6. The placed top level, with the eight lanes in the L,
is in `doc/img/cmd_top_placed.png`.

The design is **not signed off**. The lane has been routed to GDS and through a
whole `signoff run` in all three modes three times. The third run ended
`SIGNOFF FAIL` with 23 checks passed, DRC and LVS among them. Setup misses by
9.5 ps, clock slew by 28.6 ps at TT and signal slew on one net's loads, and the
run record is missing. The top level has its clock trunk and a placement that
keeps every net in the channels, but its global route still overflows at the
mouth of the middle channel, so it has no routed database, GDS or whole
sign-off run. The RTL is frozen at commit `989c6db` (see RTL freeze below).
The lane figures come from the third sign-off run, on the lane built by the
flow of the commit that added this paragraph; the top's placement and routing
figures from `runs/top-channel-routing.rst`, and the bench and mutant figures
from commit `a4d6eef`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoded output | at least 7,980 bits per 1,000 cycles | 8,000 | bench `test=workload` |
| MBIST, start to done | at most 8,000 cycles | 5,243 | bench `test=mbist_pin` |
| Lane synthesized cells, buffers aside | 52,000 planned, 78,000 allowed | 66,813 (72,176 with buffers) | `runs/lane-placement.rst` |
| Top synthesized cells, buffers aside | 28,000 planned, 42,000 allowed | 18,719 (19,872 with buffers, lanes as 8 cells) | `runs/top-placement.rst` |
| Lane setup at SS, func and mbist, routed | at least 0 | -9.5 ps, 19 endpoints | lane sign-off run 3 |
| Lane setup at SS, shift, routed | at least 0 | +5,523 ps | lane sign-off run 3 |
| Lane hold, every mode, routed | at least 0 | +6.1 ps (FF), +23.0 ps (SS) | lane sign-off run 3 |
| Lane clock latency and skew | | 352 ps, 45 ps of skew | lane sign-off run 3 |
| Lane clock slew at TT | at most 60 ps | 88.6 ps, 25 of 6,975 clock pins over | lane sign-off run 3 |
| Lane signal slew | at most 0.32 ns | 0.349 ns at FF, 37 loads of one buffer over | lane sign-off run 3 |
| Lane routing | no marker, open or short | pass, 0 markers | lane sign-off run 3 |
| Lane DRC | no marker beyond a stock block's | pass | lane sign-off run 3 |
| Lane LVS | every pin on its net, every n-well tapped | pass | lane sign-off run 3 |
| Lane power, func workload | | 57.5 mW (36.0 mW in the SRAMs) | lane sign-off run 3 |
| Top setup at SS after the clock tree | at least 0 | -48.5 ps (placement estimate) | `runs/top-clock-tree-global-route.rst` |
| Top global route | no overflow | 1,359 after ten iterations | `runs/top-channel-routing.rst` |
| Lane utilization | 54% planned | 56.6% routed, 82,216 cells | lane sign-off run 3 |
| SLVT share | at most 28% per level | lane 14.4% routed, top 0% placed | `build/cmd_lane/final.v`, `runs/top-placement.rst` |
| Scan chains | 36, each within 10% of its level's mean | lane 4 of 1,743 to 1,744; top 4 of 1,298 to 1,299 | placement runs |
| Scan flush | every chain shifts a pattern | lane final netlist: 4 chains pass; top placed netlist: 36 chains pass | `make scan-flush-lane`, placed netlists |
| Coverage (lines, branches) | 90% each | lane 99.0%, 99.2%; top 99.0%, 99.0% | `signoff --only coverage` |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants` |
| Static IR drop, lane, func | at most 1% | 0.29% | lane sign-off run 3 |
| Static IR drop, lane, mbist | at most 1% | 0.29% (2.0 mV), 51.9 mW over the march (lane of the second build) | `signoff/cmd_lane_mbist.toml --only power,ir` |
| Static IR drop, top | at most 2% | not run, no routed top | |
| Flat timing across both levels | no negative slack | not run, no routed top | `make flat-timing` |

The lane's timing is the sign-off run's: OpenSTA on the extracted layout at SS
and FF, 5% derate and the specification's uncertainty. The SRAM macros have a
typical view only, so every figure that rests on them is an estimate. The
top's figures are placement estimates.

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
  branches lead the wrapper flops by 49 to 65 ps at FF (`runs/lane-clock-tree.rst`),
  global routing without overflow, detailed routing, fill, stream, and the
  abstract views (LEF and one Liberty file per corner, each in a session of
  its own, from an SDC without a driving cell on the clock port).
- Lane routing without markers (a gap between the stacked weight banks) and
  every n-well tapped (the hold buffer strips are opened and filled).
- A whole `signoff run` of the lane in all three modes. Every miss stands in
  `signoff/pending`.
- The top's designed clock trunk with a tap at every lane pin, balanced to the
  lanes' insertion from their views (`runs/top-clock-tree-global-route.rst`).
- The own checks: four-state reset check at both levels, elaboration at
  `N_MODELS` = 2, 3 and 4, the floorplan and scan checks of both levels, the
  scan flush (passes on the lane's final netlist and fails on a chain with one
  scan input moved), flat timing and the clock report across both levels
  (`scripts/flat_timing.py`, run so far on placed netlists only), the top's bump
  feed points, and the MBIST power variants (`signoff/cmd_*_mbist.toml`).

Open (the sign-off items stand in `signoff/pending`):

- The top's global route overflows (1,359 after ten iterations) at the corner
  where the middle channel meets the hub column
  (`runs/top-channel-routing.rst`), so it has no routed database, GDS, whole
  sign-off run, flat timing on final netlists or IR-drop figure.
- Lane setup misses by 9.5 ps at SS in func and mbist on 19 decoder endpoints.
  The timing ECO on the routed lane repairs them on the extracted wires, but its
  detailed routing does not converge yet, so the ECO stage runs fill only
  (`LANE_ECO_REPAIR=0`, `runs/lane-routing.rst`).
- 25 lane clock pins exceed the 60 ps clock slew at TT (88.6 ps), and the 37
  loads of one buffer exceed the 0.32 ns signal slew at FF.
- No run record (`runs/signoff.csv`) yet, so the record check fails.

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
| `make lane-final` | lane synthesis and the own stages to the routed, filled database and GDS |
| `make lane-views` | the lane's LEF and one Liberty file per corner from the final database |
| `make top-gds` | top synthesis and the own stages to GDS (global routing still overflows, and the top's detailed routing has not run) |
| `make scan-flush`, `make flat-timing` | the own scan flush and flat timing on the sign-off runs' netlists |
| `make xcheck` | four-state reset check in Icarus |
| `make elaborate-models` | lane elaboration at N_MODELS = 2, 3 and 4 |
| `make signoff` | both levels to GDS, then `signoff run` on each and the own scripts |

`build/` is a link to a folder under `/var/cache`, made by hand.
