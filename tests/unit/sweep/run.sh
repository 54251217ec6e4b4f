#!/bin/bash
# ===========================================================================
# run.sh : lint, build and run the sweep unit testbench
# ===========================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_sweep}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${1:-1}
mkdir -p "$build"

units=("$root/rtl/ipe_pkg.sv" "$root/rtl/ipe_window_sum.sv" "$root/rtl/ipe_neighbor_sum.sv")
wrappers=("$root/rtl/ipe_sram_1024x64.sv" "$root/rtl/ipe_sram_64x64.sv" "$root/rtl/ipe_sram_512x64.sv"
          "$root/rtl/ipe_clock_gate.sv")
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$here/sg13g2_slgcp_1.sv")

# Lint
for top in ipe_window_sum ipe_neighbor_sum; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "${units[@]}"
done

# Build
verilator --binary --timing -j 4 --unroll-count 8 -DFUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Mdir "$build/obj" --top-module tb_sweep \
  "$here/waivers.vlt" "${units[@]}" "${wrappers[@]}" "${models[@]}" "$here/tb_sweep.sv" \
  > "$build/build.log"

# Pixel tables of the event cases from the reference model
python3 "$here/model_tables.py" "$build/model"

# Run
"$build/obj/Vtb_sweep" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
  +model_list="$build/model/cases.txt" | tee "$build/run_$seed.log"
