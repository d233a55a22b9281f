# Pandanus-CMD build

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all test ci ci-test tables cases model-test units elaborate-models xcheck \
        function-lane function-top mutants-lane early-lane early-top check-lane check-top signoff clean

all: lane-place top-place

include flow/lane.mk
include flow/top.mk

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

# Whole sign-off of both levels
signoff: lane-place top-place
	$(MAKE) xcheck
	signoff run signoff/cmd_lane.toml
	signoff run signoff/cmd_top.toml

# Continuous integration
# The function checks, the lane through global placement with its floorplan and scan checks, and
# the early constraint checks of both levels. The top is synthesized against views of the
# globally placed lane, which is enough for its constraints.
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
	signoff run signoff/cmd_top.toml --only lock,design,bench,mutants --out build/signoff/ci-top
	@echo "ci: lane through global placement"
	$(MAKE) lane-ci
	signoff run signoff/cmd_lane.toml --early $(LANE_BUILD)/gplace.odb --out build/signoff/ci-early-lane
	@echo "ci: top synthesis and early checks"
	$(MAKE) lane-views LANE_VIEW_STAGE=gplace
	$(MAKE) top-synth
	signoff run signoff/cmd_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff/ci-early-top
	@echo "ci: done"

test: ci-test

ci:
	.ci/run

clean:
	rm -rf build/*
