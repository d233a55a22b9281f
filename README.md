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

![Placed top level](doc/img/cmd_top_placed.png)

The placed top level: eight lanes in the L, the hub logic right of the inner
corner, stations in the channels and the notch blocked on every layer. The
placed lane is in `doc/img/cmd_lane_placed.png`.

The design is **not signed off**: no level has been through its clock tree,
routing or a whole `signoff run` yet. The placement figures below come from
the flow and RTL of commit `733242e`; the bench and mutant figures from
commit `9940579`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoded output | at least 7,980 bits per 1,000 cycles | 8,000 | bench `test=workload` |
| MBIST, start to done | at most 8,000 cycles | 5,243 | bench `test=mbist_pin` |
| Lane synthesized cells, buffers aside | 52,000 planned, 78,000 allowed | 66,813 (72,176 with buffers) | `runs/lane-placement.rst` |
| Top synthesized cells, buffers aside | 28,000 planned, 42,000 allowed | 18,719 (19,872 with buffers, lanes as 8 cells) | `runs/top-placement.rst` |
| Lane placed setup slack at SS, func and mbist | no worse than -59 ps | +1.3 ps | `runs/lane-placement.rst` |
| Lane placed setup slack at SS, shift | no worse than -59 ps | +5,607 ps | `runs/lane-placement.rst` |
| Top placed setup slack at SS, func and mbist | no worse than -59 ps | -41.8 ps | `runs/top-placement.rst` |
| Top placed setup slack at SS, shift | no worse than -59 ps | +5,312 ps | `runs/top-placement.rst` |
| Lane utilization | 54% planned | 55% after repair | `runs/lane-placement.rst` |
| SLVT share | at most 28% per level | lane 8.1%, top 0% | `runs/*-placement.rst` |
| Scan chains | 36, each within 10% of its level's mean | lane 4 of 1,743 to 1,744; top 4 of 1,298 to 1,299 | placement runs |
| Coverage (lines, branches) | 90% each | 99.0%, 99.2% | `signoff --only coverage` (lane) |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (open), 14 of 20 | `signoff --only mutants` |
| Hold, clock trees, routing, DRC, LVS, IR drop, sign-off timing | SIGNOFF PASS at both levels | not run | |

Timing at placement is OpenSTA at SS with placement parasitics, 5% derate,
35 ps uncertainty and an ideal clock. The SRAM macros have a typical view only,
so every figure that rests on them is an estimate.

## Status

Closed:

- The specification (`doc/plan.rst`) with the coding scheme, cycle table,
  formats, MBIST, resets, sizes and floorplan derivation; the interface
  (`doc/interface.rst`); the review table (`doc/design_review.rst`, rows R1 to
  R11 and S1 to S6).
- The reference model (`model/`) and eight generated test cases
  (`tests/cases/`), decoded back from their files by the model's tests.
- The RTL of both levels at full size, `N_MODELS` = 3 (48 macros). The
  self-checking bench passes all twelve runs at both levels, coverage passes,
  and the lane's mutants pass.
- Both levels synthesized and placed on the designed floorplan with scan flops
  and clock gates: the lane at +1.3 ps and the top at -41.8 ps at SS, within
  the -59 ps allowed at this stage.
- The own checks: four-state reset check at both levels, elaboration at
  `N_MODELS` = 2, 3 and 4, the floorplan and scan checks of both levels.

Open (the sign-off items stand in `signoff/pending`):

- Clock trees, routing, GDS, abstracts from the routed lane and a whole
  `signoff run` at both levels in every mode. No hold, IR-drop, DRC or LVS
  figure exists yet. Flat timing across the levels and the IR-drop check in
  `mbist` are not written yet. The scan flush script exists but has not run on
  the final netlists.
- The top's mutant draw catches 25 of 30 over all modules, one short of the
  bar (`signoff/pending`). Its survivors include the scan-mode chip-enable gate
  of a counter bank, which the bench cannot reach with `scan_en` held at 0, a
  weight-bank collar address bit that only a weight-bank fault above address 31
  would show, and a carry term of one mixer adder.
- Three lane mutants survive although the lane passes the bar: an inverted bit
  of the model-0 hash, which only relabels each slot's words; an early abort
  entry of slot 0 during the MBIST stop, which changes only the order between
  streams except in one cycle of the schedule; and the lane output slice loading
  data while its valid is low, which the top's station hides from every port.
- At the top, the upper-arm lanes' scan outputs reach the bottom-edge pins at
  -41.8 ps against the 0.53 ns budget in `func` and `mbist`.
- The lane is 2.6 times the 26,000-cell estimate, buffers aside. The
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
| `make lane-place` | lane synthesis and the own stages through placement |
| `make top-place` | top synthesis and the own stages through placement |
| `make xcheck` | four-state reset check in Icarus |
| `make elaborate-models` | lane elaboration at N_MODELS = 2, 3 and 4 |
| `make signoff` | every level to its last built stage, then `signoff run` |

`build/` is a link to a folder under `/var/cache`, made by hand.
