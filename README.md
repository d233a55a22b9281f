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

The routed top level (`cmd_top` build 5 after ECO 9, 958 x 479 um, signal layers M4 to M7): the
eight lanes in the L, the hub right of the inner corner, and the station buses
in the bottom channel, the middle channel and the widened column beside the
hub. The routed lane (152 x 227 um) is in `doc/img/cmd_lane_routed.png`.

Both levels are signed off, but release 1.0 has not been made, because a
release needs one whole `make signoff` from a clean checkout, which has been
started but has not reached its end. The release run (`runs/release-1.0.rst`,
commit `e1ae2fc`, an empty build folder) built the lane again and signed it off
(`SIGNOFF PASS`, 28 checks, every figure equal to lane sign-off run 11's), and
rebuilt the top through its ECO stage and GDS with the same final netlist and
the same extracted timing as top ECO 9 (setup +20.0 ps at SS, hold +2.7 ps at
FF). It was stopped in the top's `signoff run`, before a verdict, and goes on
from there in the same build folder.

Lane build 8, built by the flow of commit `c2e6da1`, is signed off:
lane sign-off run 11, with the two extra bench runs in its configuration,
ended `SIGNOFF PASS` with 28 checks passed (`runs/lane-signoff.rst`). Top
build 5 (flow of commit `ad981f7`) was built from synthesis on lane build 8's
abstract, with BUFx12f channel repeaters at most 100 um apart and a 25% slew
margin. Its ECO stage (commit `4cf8ea5`) swaps threshold voltages, puts 27
hold delay cells in front of the endpoints left under their floor, and routes
the whole top again on its guides (top ECO 9). Top sign-off run 11 on it, with
lane build 8 under the top, ended `SIGNOFF PASS` with 29 checks passed, and
`--record` wrote its figures to `runs/signoff.csv` (`runs/top-closure.rst`).
Flat timing across both levels, the scan flush, the bump and floorplan checks
and `make handoff` pass on it. The RTL is frozen at commit `989c6db` (see RTL
freeze below). Top sign-off run 11, flat timing, the scan flush and `make handoff` ran at
commit `b68c36a`, and the gate-level MBIST runs at `0135ffe` with the same scripts; every other figure names its run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoded output | at least 7,980 bits per 1,000 cycles | 8,000 | bench `test=workload` |
| MBIST, start to done | at most 8,000 cycles | 5,243 | bench `test=mbist_pin` |
| Lane synthesized cells, buffers aside | 52,000 planned, 78,000 allowed | 66,806 (72,170 with buffers) | lane sign-off run 11 |
| Top synthesized cells, buffers aside | 28,000 planned, 42,000 allowed | 18,615 buffers aside; 19,775 with buffers, lanes as 8 cells | top sign-off run 11 |
| Lane setup at SS, func and mbist, routed | at least 0 | +4.3 ps | lane sign-off run 11 |
| Lane setup at SS, shift, routed | at least 0 | +5,523 ps | lane sign-off run 11 |
| Lane hold, every mode, routed | at least 0 | +8.2 ps (FF), +23.2 ps (SS) | lane sign-off run 11 |
| Lane clock latency and skew | | 351 ps, 58 ps of skew | lane sign-off run 11 |
| Lane clock slew at TT | at most 60 ps | 52.6 ps, no pin over (build 8); 85.5 ps in build 5 and 71.9 ps in build 6 | lane sign-off runs 11, 6 and 7 |
| Lane signal slew and load | at most 0.32 ns, Liberty's load | pass at every corner | lane sign-off run 11 |
| Lane routing, DRC, LVS | no marker, open or short | pass | lane sign-off run 11 |
| Lane power, func workload | | 57.7 mW (36.0 mW in the SRAMs) | lane sign-off run 11 |
| Lane utilization | 54% planned | 56.7% routed, 82,359 cells | lane sign-off run 11 |
| Top global route | no overflow | 0 (setup -1.3 ps, hold +10.6 ps at FF) | top build 5, `runs/top-closure.rst` |
| Top setup at SS, routed | at least 0 | +20.0 ps in func and mbist, +5.37 ns in shift | top sign-off run 11 |
| Top hold, routed | at least 0 | +2.7 ps at FF, +10.4 ps at TT, +20.3 ps at SS (-21.7 ps at FF on 6 scan_in paths before the hold cells, run 9) | top sign-off run 11 |
| Top signal slew and load | at most 0.32 ns, Liberty's load | pass at every corner (0.459 ns on 37 pins at SS in build 4, run 7) | top sign-off run 11 |
| Top port skew | at most 58.8 ps | pass, 37.3 ps at SS | top sign-off run 11 |
| Top clock slew at TT | at most 60 ps | pass, 38.2 ps | top sign-off run 11 |
| Top routing | no marker, open or short | pass (7 markers against lane 2's newer abstract in build 4, run 7) | top sign-off run 11 |
| Top LVS | no short or open | pass | top sign-off run 11 |
| Top DRC | no marker beyond a stock block's | pass, 0 markers beyond a stock block's (922 of 4,608 windows) | top sign-off run 11 |
| SLVT share | at most 28% per level | lane 14.6% (12,056 of 82,359), top under 0.1% (2 of 28,709) | lane ECO of build 8, top ECO 9 |
| Scan chains | 36, each within 10% of its level's mean | lane 4 of 1,743 to 1,744; top 4 of 1,298 to 1,299 | floorplan checks |
| At-speed MBIST on the final netlists | bist_done within 8,000 cycles, every macro's result | 5,214 cycles from the pin, 5,215 from a packet; 48 macros as expected in 5 runs with planted faults (zero delay), on top sign-off run 11's netlist | `make bist-gatesim`, `runs/bist-gatesim.rst` |
| Scan flush | every chain shifts a pattern | lane final netlist: 4 chains pass (lane build 8); top final netlist: 36 chains pass (top ECO 9) | `make scan-flush` |
| Coverage (lines, branches) | 90% each | lane 99.0%, 99.2%; top 99.0%, 99.0% | `signoff --only coverage` |
| Mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only mutants` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (28 and 16 by the design's own twelve bench runs, which a release counts) | `signoff --only mutants`, `runs/mutants.rst` |
| Static IR drop, lane, func | at most 1% | 0.29% | lane sign-off run 11 |
| Static IR drop, lane, mbist | at most 1% | 0.30% (2.11 mV), 52.3 mW over the march | `signoff/cmd_lane_mbist.toml --only power,ir`, lane build 8 |
| Static IR drop, top, func | at most 2% | 1.85% (12.96 mV) on the worst rail, 470.4 mW | top sign-off run 11 |
| Static IR drop, top, mbist | at most 2% | 1.85% on the worst rail (12.96 mV), 469.7 mW | `signoff/cmd_top_mbist.toml --only power,ir`, top ECO 9 |
| Flat timing across both levels | no negative slack | pass in func, mbist and shift: setup +4.3 ps at SS (inside the lanes), hold +2.7 ps at FF and +20.3 ps at SS (-30.4 ps at FF on 9 endpoints before the hold cells, run 9) | `make flat-timing`, top sign-off run 11 with lane sign-off run 11 |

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
- The reference model (`model/`) and nine generated test cases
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
- Lane build 8 is signed off: lane sign-off run 11 (whole, all three modes,
  with the extra bench runs) is `SIGNOFF PASS` with 28 checks passed, and
  `runs/signoff.csv` holds its figures. Its clock tree stage brings leaf
  buffers more than 30 um from their registers to the registers' centre and
  splits leaves whose registers span more than 60 um; clock slew is 52.6 ps at
  TT (`runs/lane-signoff.rst`).
- The top through every stage to GDS: the designed clock trunk with a tap at
  every lane pin, balanced to the lanes' mean register arrival from their
  views; a placement that keeps every net in the channels; global routing
  without overflow; detailed routing without markers; fill and stream; a
  timing ECO that swaps cells on the routed wires, then puts hold delay cells
  in the fill in front of the endpoints under their floor (12 ps at a lane
  pin, 2 ps elsewhere, at FF) and routes the whole top again on its guides.
- A whole `signoff run` of the top in all three modes on every build, and the
  MBIST IR variant of both levels. `signoff/pending` is empty.
- The own checks: four-state reset check at both levels, elaboration at
  `N_MODELS` = 2, 3 and 4, the floorplan and scan checks of both levels, the
  scan flush on the final netlists (and its failure on a chain with one scan
  input moved), flat timing and the clock report across both levels on the
  sign-off runs' netlists and parasitics (`scripts/flat_timing.py`), the top's
  bump feed points, and the MBIST power variants (`signoff/cmd_*_mbist.toml`).
- Top build 5 on lane build 8's abstract is signed off (`runs/top-closure.rst`):
  the ECO stage stops when the lanes' abstract in the routed database differs
  from the LEF that the top's sign-off names; BUFx12f channel repeaters at most
  100 um apart and a 25% slew margin cleared every slew miss; top ECO 9's 27
  hold cells cleared the hold miss on the scan inputs, and its reroute left no
  marker. Top sign-off run 11 is `SIGNOFF PASS` with 29 checks passed, and
  `runs/signoff.csv` holds its figures.
- Flat timing counts the top's port budgets from the top register nearest the
  top's own mean clock arrival, as the top's sign-off does, and the scan pins'
  setup is false-pathed in func and mbist, where scan_en is held at 0 (the
  crossing is listed as static). On top sign-off run 11 and lane sign-off run
  11 it passes in all three modes at SS and FF.
- Hand-off work: the at-speed MBIST simulation on the final netlists
  (`make bist-gatesim`, zero delay, its timing resting on the mbist-mode
  sign-off timing), the MBIST address map (`doc/bist_map.rst`), the scan chain
  map (`doc/scan_chains.rst`), the integration notes (`doc/integration.rst`)
  and `make handoff`, which writes the views of both levels with a manifest.
  Run on top sign-off run 11 and lane sign-off run 11, it wrote 34 files
  (994.0 MB), and its manifest gives both runs' verdict as PASS.

Open (`signoff/pending` is empty):

- Release 1.0. A release needs one whole `make signoff` from a clean checkout
  and an empty build folder, then `signoff run --release` on each level and
  `make handoff`. It takes about seven hours of machine time (lane build 2 h,
  top build with its ECO about 3 h 20 min, the top's sign-off about 1 h, the
  own checks, and both release runs). The release run (`runs/release-1.0.rst`)
  has built both levels and passed the lane's sign-off; the top's sign-off, the
  MBIST variants of the top, the own checks, both `--release` runs and `make
  handoff` of that run remain. It spans two starts (the first, at `5487f77`,
  failed in the top's synthesis under the two-job `signoff` target) and was
  stopped in the top's `signoff run`, so it is not one unbroken `make`.
- In the build folder of these runs, the lane's synthesis and floorplan stamps
  no longer match lane build 8's (a later `make` rewrote them, with the same
  synthesized netlist), so `make` there would build the lane again from its
  floorplan. A clean checkout is not affected.
- No keep-out band stands inside the lane's edge, so a new lane build means a
  new top build from synthesis.
- The two extra top bench runs and the run for the lane 3 slot 2 period end
  sit under `[[extra_bench]]`, which a release does not count.

Mutant survivors that no test at the ports can tell stay listed, with their
reasons in `runs/mutants.rst`. At the lane they are an inverted bit of the
model-0 hash, which only moves contexts between words; slot 0 entering its
abort early in the MBIST stop, which only moves the abort word's cycle; a
stretch-stage enable stuck on, whose extra loads rewrite values already held;
and the lane output slice loading data while its valid is low, which no lane
port rule covers. At the top they are a stopped slot keeping an abort word
instead of dropping it, node 0's hold register losing its C10 load, and a
stop-machine branch that no input reaches. The scan-mode chip-enable gate,
the collector's report order and lane 3 slot 2 marking its period end every
fourth cycle (which lets a block open behind an abort take effect before the
slot's last nibble has left the pipeline) are caught by three runs under
`[[extra_bench]]`, which do not count at a release.

The lane is 2.6 times the 26,000-cell estimate, buffers aside, and the
specification corrects the planned size. The locked limits plan 52,000 cells
for a lane and 28,000 for the top, twice the requirements' estimates of 26,000
and 14,000, so their size check is looser than the estimate. The locked
outline goals hold both levels: cmd_lane 34,496 um2 of at most 35,000, and
cmd_top 459,051 um2 of at most 466,000.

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
| `make bist-gatesim` | memory BIST on the final netlists at the core period, zero delay in Icarus: start by pin and by packet, and planted faults (`make bist-gatesim-broken` and `make bist-gatesim-missing` show its checks failing) |
| `make bist-map`, `make scan-map` | the MBIST address map (`doc/bist_map.rst`) and the scan chain map (`doc/scan_chains.rst`), generated from and checked against the final netlists and chain reports |
| `make maps-broken`, `make handoff-broken` | the maps and the hand-off shown failing on bad inputs |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with the maps' full outputs and a manifest of source runs and hashes, in `build/handoff` |
| `make signoff` | the lane to GDS and views; then the lane's `signoff run` and MBIST variant beside the top's build to GDS; then the top's `signoff run` and MBIST variant, and the own scripts |

`build/` is a link to a folder under `/var/cache`, made by hand.
