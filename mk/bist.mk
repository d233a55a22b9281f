# Memory BIST on the final netlists

.PHONY: bist-gatesim bist-gatesim-broken bist-gatesim-missing bist-gatesim-sdf

BIST_TOP_NETLIST ?= build/signoff/cmd_top/layout/final.v
BIST_LANE_NETLIST ?= build/signoff/cmd_lane/layout/final.v
BIST_TOP_PARASITICS ?= build/signoff/cmd_top/parasitics
BIST_LANE_PARASITICS ?= build/signoff/cmd_lane/parasitics
BIST_BUILD ?= build/bist_gatesim
BIST_CASES ?= pin packet counter_upper weight_lower two_macros
BIST_JOBS ?= 4
BIST_SDF_TIMEOUT ?= 1800
BIST_SDF_MEMORY_KB ?= 10485760

BIST_RUNNER = $(PYTHON) tests/bist_gatesim/run_bist_gatesim.py \
  --top-netlist $(BIST_TOP_NETLIST) --lane-netlist $(BIST_LANE_NETLIST) --jobs $(BIST_JOBS)

# Start by pin and by packet, then planted faults
bist-gatesim:
	$(BIST_RUNNER) --build $(BIST_BUILD)/work $(foreach case,$(BIST_CASES),--case tests/cases/bist_gatesim/$(case).txt)

# Show the bench failing on a wrong expected address
bist-gatesim-broken:
	$(BIST_RUNNER) --build $(BIST_BUILD)/broken --case tests/cases/bist_gatesim/broken_expectation.txt --broken 32

# Show the netlist check failing on a lane without its last weight bank
bist-gatesim-missing:
	@mkdir -p $(BIST_BUILD)/missing
	sed -e 's/\\u_datapath\.g_weight_bank\[2\]\.u_wgt\.u_macro /\\u_datapath.g_weight_bank_2_renamed /' \
	  $(BIST_LANE_NETLIST) > $(BIST_BUILD)/missing/cmd_lane.v
	@$(PYTHON) tests/bist_gatesim/run_bist_gatesim.py --top-netlist $(BIST_TOP_NETLIST) \
	  --lane-netlist $(BIST_BUILD)/missing/cmd_lane.v --build $(BIST_BUILD)/missing/work \
	  --case tests/cases/bist_gatesim/pin.txt > $(BIST_BUILD)/missing/run.log 2>&1; status=$$?; \
	  cat $(BIST_BUILD)/missing/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^BIST GATESIM FAIL: cmd_lane macros differ: missing" $(BIST_BUILD)/missing/run.log; then \
	    echo "BIST GATESIM MISSING PASS: the runner refuses a lane netlist without one macro"; \
	  else \
	    echo "BIST GATESIM MISSING FAIL: the runner did not refuse the lane netlist without one macro"; exit 1; \
	  fi

# Write the flat SDF of a corner
$(BIST_BUILD)/sdf/cmd_top_%.sdf.gz: $(BIST_TOP_NETLIST) $(BIST_LANE_NETLIST) $(BIST_TOP_PARASITICS)/%.spef \
    $(BIST_LANE_PARASITICS)/%.spef tests/bist_gatesim/write_sdf.tcl
	@mkdir -p $(BIST_BUILD)/sdf
	@echo "bist: write the flat SDF at $*"
	SDF_CORNER=$* SDF_TOP_NETLIST=$(BIST_TOP_NETLIST) SDF_LANE_NETLIST=$(BIST_LANE_NETLIST) \
	  SDF_TOP_SPEF=$(BIST_TOP_PARASITICS)/$*.spef SDF_LANE_SPEF=$(BIST_LANE_PARASITICS)/$*.spef \
	  SDF_OUT=$@.partial FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  /usr/bin/time -v -o $(BIST_BUILD)/sdf/$*.time timeout 3600 sta -no_init -threads 1 -exit tests/bist_gatesim/write_sdf.tcl
	@grep -E "Elapsed|Maximum resident" $(BIST_BUILD)/sdf/$*.time
	mv $@.partial $@

# Try the start by pin with SS delays
# The run reads the SS file's late values. It is meant to measure what annotation costs, and
# fails when it does not finish within BIST_SDF_TIMEOUT or needs more than BIST_SDF_MEMORY_KB
# of address space, the most that one job may take on the shared machine.
bist-gatesim-sdf: $(BIST_BUILD)/sdf/cmd_top_SS.sdf.gz $(BIST_BUILD)/sdf/cmd_top_FF.sdf.gz
	ulimit -v $(BIST_SDF_MEMORY_KB); $(BIST_RUNNER) --build $(BIST_BUILD)/sdf/work --case tests/cases/bist_gatesim/pin.txt \
	  --sdf $(BIST_BUILD)/sdf/cmd_top_SS.sdf.gz --delays max --run-timeout $(BIST_SDF_TIMEOUT)
