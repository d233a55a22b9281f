#!/usr/bin/env bash
# Lane elaboration at each model count

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/elab
failures=0
mkdir -p "$build"

say() {
  echo "elab: $*"
}

fail() {
  say "FAIL $*"
  failures=$((failures + 1))
}

# Write the macro and clock gate cells as black boxes
# The kit's cell models are UDPs, which neither tool reads, and only the pins matter here.
cells=$build/cells.v
cat > "$cells" <<'EOF'
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

# Collect the lane sources
package=$root/rtl/cmd_pkg.sv
sources=("$root/rtl/cmd_tables_pkg.sv")
mapfile -t others < <(ls "$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv 2>/dev/null)
if [ ! -f "$package" ] || [ ! -f "${sources[0]}" ] || [ ${#others[@]} -eq 0 ]; then
  say "FAIL lane sources missing under $root/rtl"
  echo "ELABORATE FAIL"
  exit 1
fi

summary=()
for models in 2 3 4; do
  work=$build/n$models
  rm -rf "$work"
  mkdir -p "$work"
  say "N_MODELS = $models"

  # Copy the package with the model count changed
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+N_MODELS[[:space:]]*=[[:space:]]*)[0-9]+/\1$models/" \
    "$package" > "$work/cmd_pkg.sv"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+N_MODELS[[:space:]]*=[[:space:]]*$models;" "$work/cmd_pkg.sv"; then
    fail "N_MODELS = $models: no 'parameter int N_MODELS' found to set in rtl/cmd_pkg.sv"
    continue
  fi
  files=("${sources[@]}" "$work/cmd_pkg.sv" "${others[@]}")

  # Lint with Verilator
  say "  verilator --lint-only"
  if timeout 600 verilator --lint-only -Wno-fatal --top-module cmd_lane "$cells" "${files[@]}" \
      > "$work/verilator.log" 2>&1; then
    say "  verilator elaborated, $(grep -c '^%Warning' "$work/verilator.log") warnings"
  else
    grep '^%Error' "$work/verilator.log" | head -5
    fail "N_MODELS = $models: Verilator elaboration failed, log $work/verilator.log"
    continue
  fi

  # Elaborate with Yosys as the flow reads the lane, and count the macros
  say "  yosys read_slang, hierarchy -check"
  if timeout 600 yosys -q -l "$work/yosys.log" -p "
      read_verilog -lib $cells
      read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top cmd_lane ${files[*]}
      hierarchy -check -top cmd_lane
      flatten
      tee -q -o $work/weight_banks.txt select -count t:fakeram7_64x256
      tee -q -o $work/counter_banks.txt select -count t:fakeram_256x128
    " > /dev/null 2>&1; then
    weight=$(grep -Eo '^[0-9]+' "$work/weight_banks.txt")
    counter=$(grep -Eo '^[0-9]+' "$work/counter_banks.txt")
  else
    grep -iE 'error' "$work/yosys.log" | head -5
    fail "N_MODELS = $models: Yosys elaboration failed, log $work/yosys.log"
    continue
  fi

  # Compare with the weight set size, 15 nodes by N+1 weights of 12 bits in 256-bit banks
  expected_weight=$(( (180 * (models + 1) + 255) / 256 ))
  say "  counter banks $counter (expected $models), weight banks $weight (expected $expected_weight)"
  if [ "$counter" != "$models" ] || [ "$weight" != "$expected_weight" ]; then
    fail "N_MODELS = $models: bank count differs from the weight set size"
    continue
  fi
  summary+=("N_MODELS=$models: $counter counter + $weight weight banks")
done

if [ $failures -ne 0 ]; then
  echo "ELABORATE FAIL: $failures of 3 model counts"
  exit 1
fi
for line in "${summary[@]}"; do
  say "$line"
done
echo "ELABORATE PASS: cmd_lane elaborates at N_MODELS = 2, 3 and 4"
