#!/bin/bash
# Build and run the lane control unit bench with the stand-in datapath
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit_ctrl/obj
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cmd_lane_ctrl_tb -Mdir build/unit_ctrl/obj -o lane_ctrl_tb \
  tests/unit_ctrl/lane_ctrl_tb_pkg.sv tests/unit_ctrl/datapath_standin.sv \
  rtl/common/cmd_reg_slice.sv rtl/lane/cmd_slot_queue.sv rtl/lane/cmd_byte_fifo.sv rtl/lane/cmd_slot_ctrl.sv \
  rtl/lane/cmd_issue.sv rtl/lane/cmd_out_fifo.sv rtl/lane/cmd_lane_ctrl.sv rtl/lane/cmd_lane.sv \
  tests/unit_ctrl/cmd_lane_ctrl_tb.sv > build/unit_ctrl/build.log 2>&1 || { tail -40 build/unit_ctrl/build.log; exit 1; }
