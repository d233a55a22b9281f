# Unit testbenches of the SRAM wrappers, common cells and MBIST controller

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/unit_mem
UNIT := $(ROOT)/tests/unit

VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

MODELS := $(ROOT)/tb/models/cmd_sram_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x128.sv \
          $(ROOT)/tb/models/fakeram7_64x256.sv
SRAM_RTL := $(ROOT)/rtl/common/cmd_sram_collar.sv $(ROOT)/rtl/common/cmd_sram_256x128.sv \
            $(ROOT)/rtl/common/cmd_sram_64x256.sv
CTRL_RTL := $(ROOT)/rtl/top/cmd_mbist_ctrl.sv
SLICE_RTL := $(ROOT)/rtl/common/cmd_reg_slice.sv
GATE_RTL := $(ROOT)/rtl/common/cmd_clock_gate.sv

SRAM_FILES := $(MODELS) $(SRAM_RTL) $(UNIT)/cmd_sram_tb.sv
CTRL_FILES := $(MODELS) $(SRAM_RTL) $(CTRL_RTL) $(UNIT)/mbist_lane_model.sv $(UNIT)/cmd_mbist_ctrl_tb.sv
SLICE_FILES := $(SLICE_RTL) $(UNIT)/cmd_reg_slice_tb.sv
GATE_FILES := $(UNIT)/icg_model.sv $(GATE_RTL) $(UNIT)/cmd_clock_gate_tb.sv

BENCHES := cmd_sram_tb cmd_mbist_ctrl_tb cmd_reg_slice_tb cmd_clock_gate_tb

# Run one bench and require exit status 0 and a UNIT PASS line
# Arguments: command, plusargs, log name
define expect_pass
	@echo "unit: run $(3)"
	@$(1) $(2) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -E "^cmd_|^  |UNIT" $(BUILD)/$(3).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^UNIT PASS" $(BUILD)/$(3).log || grep -q "UNIT FAIL" $(BUILD)/$(3).log; then \
	    echo "unit: FAIL $(3), log $(BUILD)/$(3).log"; exit 1; fi
endef

# Run one bench on a bad input and require it to fail
define expect_fail
	@echo "unit: run $(3), expected to fail"
	@$(1) $(2) > $(BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -E "error|UNIT" $(BUILD)/$(3).log | head -4; \
	  if [ $$status -eq 0 ] || grep -q "^UNIT PASS" $(BUILD)/$(3).log || ! grep -q "UNIT FAIL" $(BUILD)/$(3).log; then \
	    echo "unit: FAIL $(3) passed on a bad input"; exit 1; fi; \
	  echo "unit: $(3) failed as expected"
endef

.PHONY: all verilator icarus negative lint clean

all: lint verilator negative

$(BUILD):
	mkdir -p $@

# Lint the RTL
lint: | $(BUILD)
	@echo "unit: lint"
	$(VERILATOR) --lint-only -Wall --top-module cmd_sram_256x128 $(MODELS) $(SRAM_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_sram_64x256 $(MODELS) $(SRAM_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_mbist_ctrl $(CTRL_RTL)
	$(VERILATOR) --lint-only -Wall --top-module cmd_reg_slice $(SLICE_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cmd_clock_gate $(UNIT)/icg_model.sv $(GATE_RTL)

# Build with Verilator
$(BUILD)/verilator/%/bench: | $(BUILD)
	@echo "unit: build $* with Verilator"
	@mkdir -p $(BUILD)/verilator/$*
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(notdir $(*:_bad=)) -Mdir $(BUILD)/verilator/$* -o bench \
	  $(FILES_$*) > $(BUILD)/verilator/$*.build.log 2>&1 || { tail -20 $(BUILD)/verilator/$*.build.log; exit 1; }

FILES_cmd_sram_tb := $(SRAM_FILES)
FILES_cmd_mbist_ctrl_tb := $(CTRL_FILES)
FILES_cmd_reg_slice_tb := $(SLICE_FILES)
FILES_cmd_clock_gate_tb := $(GATE_FILES)
FILES_cmd_reg_slice_tb_bad := $(BUILD)/bad/cmd_reg_slice.sv $(UNIT)/cmd_reg_slice_tb.sv
FILES_cmd_clock_gate_tb_bad := $(UNIT)/icg_model.sv $(BUILD)/bad/cmd_clock_gate.sv $(UNIT)/cmd_clock_gate_tb.sv

verilator: $(foreach b,$(BENCHES),$(BUILD)/verilator/$(b)/bench)
	$(call expect_pass,$(BUILD)/verilator/cmd_sram_tb/bench,+seed=1,cmd_sram_tb_seed1)
	$(call expect_pass,$(BUILD)/verilator/cmd_sram_tb/bench,+seed=2,cmd_sram_tb_seed2)
	$(call expect_pass,$(BUILD)/verilator/cmd_reg_slice_tb/bench,+seed=1,cmd_reg_slice_tb)
	$(call expect_pass,$(BUILD)/verilator/cmd_clock_gate_tb/bench,+seed=1,cmd_clock_gate_tb)
	$(call expect_pass,$(BUILD)/verilator/cmd_mbist_ctrl_tb/bench,,cmd_mbist_ctrl_tb)

# Build and run with Icarus
# This four-state run also checks that no controller output is unknown after reset.
icarus: | $(BUILD)
	@mkdir -p $(BUILD)/icarus
	$(IVERILOG) -g2012 -o $(BUILD)/icarus/cmd_sram_tb.vvp $(SRAM_FILES)
	$(IVERILOG) -g2012 -o $(BUILD)/icarus/cmd_reg_slice_tb.vvp $(SLICE_FILES)
	$(IVERILOG) -g2012 -o $(BUILD)/icarus/cmd_clock_gate_tb.vvp $(GATE_FILES)
	$(IVERILOG) -g2012 -o $(BUILD)/icarus/cmd_mbist_ctrl_tb.vvp $(CTRL_FILES)
	$(call expect_pass,$(VVP) -n $(BUILD)/icarus/cmd_sram_tb.vvp,+seed=1,cmd_sram_tb_icarus)
	$(call expect_pass,$(VVP) -n $(BUILD)/icarus/cmd_reg_slice_tb.vvp,+seed=1,cmd_reg_slice_tb_icarus)
	$(call expect_pass,$(VVP) -n $(BUILD)/icarus/cmd_clock_gate_tb.vvp,+seed=1,cmd_clock_gate_tb_icarus)
	$(call expect_pass,$(VVP) -n $(BUILD)/icarus/cmd_mbist_ctrl_tb.vvp,,cmd_mbist_ctrl_tb_icarus)

# Break each design on purpose and require its bench to fail
# The slice keeps its input ready while full, and the clock gate ignores the test enable.
$(BUILD)/bad/cmd_reg_slice.sv: $(SLICE_RTL) | $(BUILD)
	@mkdir -p $(BUILD)/bad
	sed 's/in_ready <= ~skid_valid_next;/in_ready <= 1'"'"'b1;/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad/cmd_clock_gate.sv: $(GATE_RTL) | $(BUILD)
	@mkdir -p $(BUILD)/bad
	sed 's/\.SE   (test_en)/.SE   (1'"'"'b0)/' $< > $@
	! cmp -s $< $@

$(BUILD)/verilator/cmd_reg_slice_tb_bad/bench: $(BUILD)/bad/cmd_reg_slice.sv
$(BUILD)/verilator/cmd_clock_gate_tb_bad/bench: $(BUILD)/bad/cmd_clock_gate.sv

negative: $(BUILD)/verilator/cmd_sram_tb/bench $(BUILD)/verilator/cmd_mbist_ctrl_tb/bench \
          $(BUILD)/verilator/cmd_reg_slice_tb_bad/bench $(BUILD)/verilator/cmd_clock_gate_tb_bad/bench
	$(call expect_fail,$(BUILD)/verilator/cmd_sram_tb/bench,+seed=1 +negative,cmd_sram_tb_negative)
	$(call expect_fail,$(BUILD)/verilator/cmd_mbist_ctrl_tb/bench,+negative,cmd_mbist_ctrl_tb_negative)
	$(call expect_fail,$(BUILD)/verilator/cmd_reg_slice_tb_bad/bench,+seed=1,cmd_reg_slice_tb_negative)
	$(call expect_fail,$(BUILD)/verilator/cmd_clock_gate_tb_bad/bench,+seed=1,cmd_clock_gate_tb_negative)

clean:
	rm -rf $(BUILD)
