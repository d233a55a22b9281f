# Lane synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = cmd_lane
export DESIGN_NICKNAME = cmd_lane

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
LANE_VERILOG_FILES ?= $(sort $(wildcard $(LANE_ROOT)/rtl/*_pkg.sv)) \
                      $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv)) \
                      $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = $(LANE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LANE_ROOT)/constraints/cmd_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping
# Map at the slow corner with plain gates instead of the adder cells. Flat synthesis came out 17%
# smaller than a netlist that kept every module, at the same placed slack.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Map to LVT only
# The RVT views stay loaded for the clock gate cell that the RTL instantiates, and the make
# fragment bars RVT from mapping. SLVT is left to the placement stage, within its budget.
export ASAP7_USE_VT = LVT RVT
