# Unit testbenches of the top-level dispatcher and collector

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/unit_top
UNIT := $(ROOT)/tests/unit_top

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 4

GATE_MODEL := $(ROOT)/tests/unit/icg_model.sv
DISPATCH_RTL := $(ROOT)/rtl/top/cmd_dispatch.sv
COLLECT_RTL := $(ROOT)/rtl/common/cmd_clock_gate.sv $(ROOT)/rtl/top/cmd_collect.sv
TOP_RTL := $(ROOT)/rtl/common/cmd_reg_slice.sv $(ROOT)/rtl/top/cmd_station.sv $(ROOT)/rtl/top/cmd_register_pipe.sv \
           $(ROOT)/rtl/top/cmd_reset_pipe.sv $(DISPATCH_RTL) $(COLLECT_RTL)

FILES_cmd_dispatch_tb := $(DISPATCH_RTL) $(UNIT)/cmd_dispatch_tb.sv
FILES_cmd_collect_tb := $(GATE_MODEL) $(COLLECT_RTL) $(UNIT)/cmd_collect_tb.sv
FILES_cmd_dispatch_tb_bad := $(BUILD)/bad/cmd_dispatch.sv $(UNIT)/cmd_dispatch_tb.sv
FILES_cmd_collect_tb_bad := $(GATE_MODEL) $(ROOT)/rtl/common/cmd_clock_gate.sv $(BUILD)/bad/cmd_collect.sv \
                            $(UNIT)/cmd_collect_tb.sv

# Run one bench and require exit status 0 and a UNIT PASS line
# Arguments: bench, plusargs, log name
define expect_pass
	@echo "unit_top: run $(3)"
	@$(1) $(2) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -E "^bench:|UNIT" $(BUILD)/$(3).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^UNIT PASS" $(BUILD)/$(3).log || grep -q "UNIT FAIL" $(BUILD)/$(3).log; then \
	    echo "unit_top: FAIL $(3), log $(BUILD)/$(3).log"; exit 1; fi
endef

# Run one bench on a broken design and require it to fail
define expect_fail
	@echo "unit_top: run $(3), expected to fail"
	@$(1) $(2) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -E "UNIT FAIL|Assertion" $(BUILD)/$(3).log | head -2; \
	  if [ $$status -eq 0 ] && grep -q "^UNIT PASS" $(BUILD)/$(3).log; then \
	    echo "unit_top: FAIL $(3) passed on a broken design"; exit 1; fi; \
	  echo "unit_top: $(3) failed as expected"
endef

.PHONY: all lint verilator negative clean
.DELETE_ON_ERROR:

all: lint verilator negative

$(BUILD):
	mkdir -p $@

# Lint the RTL
lint: | $(BUILD)
	@echo "unit_top: lint"
	$(VERILATOR) --lint-only -Wall --top-module cmd_dispatch $(DISPATCH_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cmd_collect $(GATE_MODEL) $(COLLECT_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_station $(TOP_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_register_pipe $(TOP_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_reset_pipe $(TOP_RTL)

# Build with Verilator
$(BUILD)/verilator/%/bench: | $(BUILD)
	@echo "unit_top: build $* with Verilator"
	@mkdir -p $(BUILD)/verilator/$*
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(notdir $(*:_bad=)) -Mdir $(BUILD)/verilator/$* -o bench \
	  $(FILES_$*) > $(BUILD)/verilator/$*.build.log 2>&1 || { tail -20 $(BUILD)/verilator/$*.build.log; exit 1; }

verilator: $(BUILD)/verilator/cmd_dispatch_tb/bench $(BUILD)/verilator/cmd_collect_tb/bench
	$(call expect_pass,$(BUILD)/verilator/cmd_dispatch_tb/bench,+test=lengths,cmd_dispatch_tb_lengths)
	$(call expect_pass,$(BUILD)/verilator/cmd_dispatch_tb/bench,+test=random +seed=1,cmd_dispatch_tb_seed1)
	$(call expect_pass,$(BUILD)/verilator/cmd_dispatch_tb/bench,+test=random +seed=2,cmd_dispatch_tb_seed2)
	$(call expect_pass,$(BUILD)/verilator/cmd_dispatch_tb/bench,+test=saturate,cmd_dispatch_tb_saturate)
	$(call expect_pass,$(BUILD)/verilator/cmd_collect_tb/bench,+test=random +seed=1,cmd_collect_tb_seed1)
	$(call expect_pass,$(BUILD)/verilator/cmd_collect_tb/bench,+test=random +seed=2,cmd_collect_tb_seed2)
	$(call expect_pass,$(BUILD)/verilator/cmd_collect_tb/bench,+test=stall +seed=1,cmd_collect_tb_stall)
	$(call expect_pass,$(BUILD)/verilator/cmd_collect_tb/bench,+test=rate +seed=1,cmd_collect_tb_rate)

# Break each design on purpose and require its bench to fail
# The dispatcher keeps s_axis open while MBIST waits, and the collector drops the tkeep of short words.
$(BUILD)/bad/cmd_dispatch.sv: $(DISPATCH_RTL) | $(BUILD)
	@mkdir -p $(BUILD)/bad
	sed 's/assign accept_next = awake & ~(stop & ~in_packet_next);/assign accept_next = awake;/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad/cmd_collect.sv: $(ROOT)/rtl/top/cmd_collect.sv | $(BUILD)
	@mkdir -p $(BUILD)/bad
	sed 's/grant_keep\[j\] <= group_pick\[LANES\] || (!pick_abort \&\& 3.(j) <= pick_fill);/grant_keep[j] <= !pick_abort;/' $< > $@
	! cmp -s $< $@

$(BUILD)/verilator/cmd_dispatch_tb_bad/bench: $(BUILD)/bad/cmd_dispatch.sv
$(BUILD)/verilator/cmd_collect_tb_bad/bench: $(BUILD)/bad/cmd_collect.sv

negative: $(BUILD)/verilator/cmd_dispatch_tb_bad/bench $(BUILD)/verilator/cmd_collect_tb_bad/bench
	$(call expect_fail,$(BUILD)/verilator/cmd_dispatch_tb_bad/bench,+test=random +seed=1,cmd_dispatch_tb_negative)
	$(call expect_fail,$(BUILD)/verilator/cmd_collect_tb_bad/bench,+test=random +seed=1,cmd_collect_tb_negative)

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/bad $(BUILD)/*.log
