#!/bin/bash
# Build and run the lane bench with the real datapath against the Python model
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit_ctrl/model_obj
python3 tests/unit_ctrl/gen_lane_words.py --out build/unit_ctrl --seed ${SEED:-1} --blocks ${BLOCKS:-2}
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cmd_lane_model_tb -Mdir build/unit_ctrl/model_obj -o lane_model_tb \
  tb/models/cmd_sram_fault_pkg.sv rtl/cmd_pkg.sv rtl/cmd_tables_pkg.sv rtl/common/*.sv rtl/lane/*.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tests/unit/icg_model.sv \
  tests/unit_ctrl/cmd_lane_model_tb.sv > build/unit_ctrl/model_build.log 2>&1 || { grep -m20 Error build/unit_ctrl/model_build.log; exit 1; }
build/unit_ctrl/model_obj/lane_model_tb
