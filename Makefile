# Pandanus-CMD build

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all test ci ci-test signoff-lane signoff-top tables cases model-test units elaborate-models xcheck \
        function-lane function-top mutants-lane early-lane early-top check-lane check-top signoff clean \
        signoff-top-mbist release \
        scan-flush scan-flush-lane scan-flush-top scan-flush-broken top-bumps flat-timing

all: lane-place top-place

include flow/lane.mk
include flow/top.mk
include $(sort $(wildcard mk/*.mk))

# Generated sources
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# Own tests
model-test:
	cd tests/model && $(PYTHON) -m pytest -q

units:
	$(MAKE) -C tests/unit all
	tests/unit_ctrl/run_model.sh

elaborate-models:
	scripts/elaborate_models.sh

xcheck:
	$(PYTHON) scripts/reset_xcheck.py --elaborate

# Sign-off groups run while working
function-lane:
	signoff run signoff/cmd_lane.toml --only lock,design,bench --out build/signoff/function-lane

function-top:
	signoff run signoff/cmd_top.toml --only lock,design,bench --out build/signoff/function-top

mutants-lane:
	signoff run signoff/cmd_lane.toml --only mutants --out build/signoff/mutants-lane

early-lane: $(LANE_BUILD)/gplace.odb
	signoff run signoff/cmd_lane.toml --early $(LANE_BUILD)/gplace.odb --out build/signoff/early-lane

early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/cmd_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff/early-top

# Scan shift through every chain of the final netlists
SCAN_LANE_NETLIST ?= build/signoff/cmd_lane/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/cmd_top/layout/final.v
SCAN_LANE_CHAINS ?= $(LANE_BUILD)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt

scan-flush: scan-flush-lane scan-flush-top scan-flush-broken

scan-flush-lane:
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) --build build/scan/lane

scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --block-chains cmd_lane=$(SCAN_LANE_CHAINS) --build build/scan/top

# Show the flush failing on a chain with one flop's scan input moved
scan-flush-broken:
	$(PYTHON) tests/scan/broken_chain.py --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) --build build/scan/broken

# Flat timing and clocks across both levels, from the sign-off runs' netlists and parasitics
flat-timing:
	$(PYTHON) scripts/flat_timing.py

# Supply bumps of the top, held to the committed feed points
top-bumps: $(TOP_BUILD)/final.odb
	openroad -python -exit scripts/power_sources.py --odb $(TOP_BUILD)/final.odb --check signoff/cmd_top_bumps.toml

# Whole sign-off of both levels
# The top is built from the lane's committed views (views/), so the lane's build and sign-off run
# beside the top's build. The top's layout stream waits for the lane's GDS, and the top's sign-off
# for the lane's, since its levels check reads the lane's run; the lane's sign-off compares the
# committed views with the ones just built. The memory test's power and IR drop are judged in
# variants whose workload is the BIST run; the top's runs beside its main sign-off. The scan flush
# and flat timing read the sign-off runs' netlists and parasitics, so they come last. The top's
# detailed routing starts only once the lane's has ended (flow/top.mk, TOP_ROUTE_AFTER).
# SIGNOFF_FLAGS=--release judges both levels by the release bars, and SIGNOFF_LAST names targets
# that run beside the last own checks. The lane's runs take SIGNOFF_LANE_JOBS cores, so that they
# fit in memory beside the top's detailed routing.
SIGNOFF_FLAGS ?=
SIGNOFF_LAST ?=
SIGNOFF_LANE_JOBS ?= 4

signoff:
	$(MAKE) -j4 signoff-lane signoff-top signoff-top-mbist lane-check top-check TOP_ROUTE_AFTER=$(LANE_BUILD)/route.odb
	$(MAKE) -j4 top-bumps scan-flush flat-timing $(SIGNOFF_LAST)

signoff-lane: lane-final lane-views
	$(MAKE) xcheck
	signoff run signoff/cmd_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/cmd_lane_mbist.toml -j $(SIGNOFF_LANE_JOBS) --only power,ir --out build/signoff/cmd_lane_mbist

signoff-top: signoff-lane top-gds
	signoff run signoff/cmd_top.toml $(SIGNOFF_FLAGS)

signoff-top-mbist: signoff-lane top-gds
	signoff run signoff/cmd_top_mbist.toml --only power,ir --out build/signoff/cmd_top_mbist

# Release: the whole sign-off of both levels by the release bars, with the hand-off views written
# beside the own checks that close it (SIGNOFF_LAST). The hand-off then takes one session at a
# time, since flat timing's two sessions take about 10 GB each.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_LAST=handoff HANDOFF_JOBS=1

# Continuous integration
# The function checks, the lane through global placement with its floorplan and scan checks, and
# the early constraint checks of both levels. The top is synthesized against the lane's committed
# views.
ci-test:
	@echo "ci: reference model"
	$(MAKE) model-test
	@echo "ci: lane elaboration at every model count"
	$(MAKE) elaborate-models
	@echo "ci: four-state reset check"
	$(MAKE) xcheck
	@echo "ci: lane function checks"
	signoff run signoff/cmd_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-lane
	@echo "ci: top function checks"
	signoff run signoff/cmd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top
	@echo "ci: lane through global placement"
	$(MAKE) lane-ci
	signoff run signoff/cmd_lane.toml --early $(LANE_BUILD)/gplace.odb --out build/signoff/ci-early-lane
	@echo "ci: top synthesis and early checks"
	$(MAKE) top-synth
	signoff run signoff/cmd_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff/ci-early-top
	@echo "ci: done"

test: ci-test

ci:
	.ci/run

clean:
	rm -rf build/*
