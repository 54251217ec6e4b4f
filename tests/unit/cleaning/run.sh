#!/usr/bin/env bash
# ===========================================================================
# run.sh : build and run the cleaning unit testbench
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_cleaning}
rtl=${RTL_DIR:-$root/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Lint
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module ipe_cleaning \
  "$rtl/ipe_pkg.sv" "$rtl/ipe_cleaning.sv"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module ipe_moments \
  "$rtl/ipe_pkg.sv" "$rtl/ipe_moments_accumulator.sv" "$rtl/ipe_moments.sv"

# Build
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_cleaning -Mdir "$build/obj" -o tb_cleaning \
  "$rtl/ipe_pkg.sv" \
  "$rtl/ipe_cleaning.sv" \
  "$rtl/ipe_moments_accumulator.sv" \
  "$rtl/ipe_moments.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl/ipe_sram_512x64.sv" \
  "$root/tests/unit/cleaning/tb_cleaning.sv" > "$build/build.log"

# Directed and random events
"$build/obj/tb_cleaning" +seed="${SEED:-1}" +random_events="${RANDOM_EVENTS:-12}" | tee "$build/run.log"

# The checks must catch a reference with the row shift on the wrong rows
if "$build/obj/tb_cleaning" +seed=1 +random_events=0 +corrupt_reference > "$build/corrupt.log" 2>&1; then
  echo "FAIL the testbench passed a corrupted reference"
  exit 1
fi
echo "corrupted reference rejected: $(grep -c '^FAIL' "$build/corrupt.log") mismatches"
