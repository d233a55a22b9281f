# Test maps and hand-off views

.PHONY: maps bist-map scan-map maps-broken handoff handoff-broken

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_JOBS ?= 2
HANDOFF_TOP_RUN ?= build/signoff/cmd_top
HANDOFF_LANE_RUN ?= build/signoff/cmd_lane
MAP_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
MAP_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)

maps: bist-map scan-map

# MBIST address map, checked against the final netlists
bist-map:
	$(PYTHON) scripts/bist_map.py --top-netlist $(MAP_TOP_NETLIST) --lane-netlist $(MAP_LANE_NETLIST) \
	  --doc doc/bist_map.rst --csv $(HANDOFF_DIR)/maps/bist_map.csv

# Scan chain map, traced through the final netlists
scan-map:
	$(PYTHON) scripts/scan_map.py --netlist $(MAP_TOP_NETLIST) --netlist $(MAP_LANE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --block-chains cmd_lane=$(SCAN_LANE_CHAINS) \
	  --doc doc/scan_chains.rst --order $(HANDOFF_DIR)/maps/scan_order.txt --build $(HANDOFF_WORK)/scan_map

# Show both maps failing on bad netlists and chain orders
# The small chain case must pass with its true order before the swapped order is shown to fail.
MAPS_CASES = tests/cases/maps
MAPS_BROKEN = $(HANDOFF_WORK)/maps_broken

define expect_fail_on
	@echo "$@: $(1), expected to fail"
	@mkdir -p $(MAPS_BROKEN)
	@if $(2) > $(MAPS_BROKEN)/$(1).log 2>&1; then cat $(MAPS_BROKEN)/$(1).log; \
	  echo "$@: FAIL, $(1) passed"; exit 1; fi
	@grep -E "FAULT|MAP FAIL|HANDOFF FAIL|missing input" $(MAPS_BROKEN)/$(1).log | head -3
	@grep -q "$(3)" $(MAPS_BROKEN)/$(1).log || { echo "$@: FAIL, $(1) failed for another reason"; exit 1; }
endef

maps-broken:
	$(call expect_fail_on,bist_missing_macro,$(PYTHON) scripts/bist_map.py --top-netlist $(MAP_TOP_NETLIST) \
	  --lane-netlist $(MAPS_CASES)/bist_lane_missing_macro.v,g_weight_bank\[2\].u_wgt.u_macro is not in the netlist)
	$(call expect_fail_on,bist_extra_macro,$(PYTHON) scripts/bist_map.py --top-netlist $(MAP_TOP_NETLIST) \
	  --lane-netlist $(MAPS_CASES)/bist_lane_extra_macro.v,g_counter_bank\[3\].u_cnt.u_macro (fakeram_256x128) is not in the map)
	@echo "maps-broken: scan_true_order, expected to pass"
	@$(PYTHON) scripts/scan_map.py --netlist $(MAPS_CASES)/scan_top.v --chains $(MAPS_CASES)/scan_top_order.txt \
	  --build $(MAPS_BROKEN)/scan > $(MAPS_BROKEN)/scan_true_order.log 2>&1 || \
	  { cat $(MAPS_BROKEN)/scan_true_order.log; echo "maps-broken: FAIL, the true order did not pass"; exit 1; }
	$(call expect_fail_on,scan_swapped,$(PYTHON) scripts/scan_map.py --netlist $(MAPS_CASES)/scan_top.v \
	  --chains $(MAPS_CASES)/scan_top_swapped.txt --build $(MAPS_BROKEN)/scan,takes SI from second_b/QN)
	@echo "maps-broken: every bad input failed as expected"

# Hand-off views of both levels
# The top's database folder is TOP_BUILD (flow/top.mk); its sign-off run must have judged that
# database, and the lane's run the lane's, or the target fails. The maps read the netlists that
# the scan flush reads (SCAN_TOP_NETLIST, SCAN_LANE_NETLIST), which are the sign-off runs'.
# Each level gets a func and a shift timing model at every corner, and a shift model without
# arcs on scan_en, scan_in and scan_out fails the target.
handoff: maps
	$(PYTHON) scripts/handoff.py --top-build $(TOP_BUILD) --lane-build $(LANE_BUILD) \
	  --top-run $(HANDOFF_TOP_RUN) --lane-run $(HANDOFF_LANE_RUN) --out $(HANDOFF_DIR) \
	  --work $(HANDOFF_WORK)/sessions --jobs $(HANDOFF_JOBS) --flow-home $(FLOW_HOME) \
	  --maps $(HANDOFF_DIR)/maps/bist_map.csv --maps $(HANDOFF_DIR)/maps/scan_order.txt

# Show the hand-off failing on a func model given as a shift model, a missing database and a
# lane build that no run judged
# The third case needs a TOP_BUILD with final.odb and final.gds, as the hand-off does.
# The unjudged lane build is written here: a database and a layout of one line each, and the
# lane views with one line added.
STALE_LANE = $(MAPS_BROKEN)/stale_lane_build

handoff-broken:
	$(call expect_fail_on,handoff_func_as_shift,$(PYTHON) scripts/handoff.py \
	  --check-model shift views/cmd_lane_slow.lib,scan_en has no setup_rising or hold_rising arc)
	@rm -rf $(STALE_LANE) && mkdir -p $(STALE_LANE)/views
	@echo "not a database" > $(STALE_LANE)/final.odb
	@echo "not a layout" > $(STALE_LANE)/final.gds
	@for view in cmd_lane.lef cmd_lane_slow.lib cmd_lane_typical.lib cmd_lane_fast.lib; do \
	  { cat $(LANE_BUILD)/views/$$view; echo "changed after the sign-off run"; } > $(STALE_LANE)/views/$$view; done
	$(call expect_fail_on,handoff_missing,$(PYTHON) scripts/handoff.py --top-build $(MAPS_BROKEN)/no_such_build \
	  --lane-build $(LANE_BUILD) --top-run $(HANDOFF_TOP_RUN) --lane-run $(HANDOFF_LANE_RUN) \
	  --out $(MAPS_BROKEN)/handoff --work $(MAPS_BROKEN)/handoff_sessions,missing input $(MAPS_BROKEN)/no_such_build/final.odb)
	$(call expect_fail_on,handoff_stale_lane,$(PYTHON) scripts/handoff.py --top-build $(TOP_BUILD) \
	  --lane-build $(STALE_LANE) --top-run $(HANDOFF_TOP_RUN) --lane-run $(HANDOFF_LANE_RUN) \
	  --out $(MAPS_BROKEN)/handoff --work $(MAPS_BROKEN)/handoff_sessions,$(STALE_LANE)/final.odb is not among the inputs)
	@echo "handoff-broken: every bad input failed as expected"
