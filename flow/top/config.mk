# Top synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = cmd_top
export DESIGN_NICKNAME = cmd_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
# The lane is a hardened block. Slang takes cmd_lane from its Liberty cell as a black box, so the
# lane RTL is not read here.
TOP_VERILOG_FILES ?= $(TOP_ROOT)/rtl/cmd_pkg.sv \
                     $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                     $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/cmd_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Lane abstract (the committed views)
TOP_LANE_LEF ?= $(TOP_ROOT)/views/cmd_lane.lef
TOP_LANE_LIB_SLOW ?= $(TOP_ROOT)/views/cmd_lane_slow.lib
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIB_SLOW)

# Mapping
# Map at the slow corner with plain gates instead of the adder cells. The top keeps to LVT and
# RVT, so its SLVT share is nil. Synthesis is flat: the flops keep their hierarchical names,
# which the floorplan uses to find the stations.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
