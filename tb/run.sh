#!/usr/bin/env bash
# ===========================================================================
# run.sh : build the testbench in Verilator and run every case
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
rtl_list=${RTL_LIST:-rtl/files.f}
jobs=${JOBS:-4}
mkdir -p "$build"

# Kit models: SRAM macros and the clock gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

rtl=()
while read -r line; do
  line=${line%%#*}
  line=${line%%//*}
  [ -n "${line// /}" ] && rtl+=("$line")
done < "$rtl_list"

# Bench of design.json, or with TOP=ipe_tb_gates the clock gate bench of the
# sign-off configuration
top=${TOP:-ipe_tb}
if [ "$top" = ipe_tb ]; then
  read_bench='import json; bench = json.load(open("design.json"))["bench"]'
else
  read_bench='import sys, tomllib; bench = [b for b in tomllib.load(open("signoff/ipe.toml", "rb"))["extra_bench"] if b["top"] == sys.argv[1]][0]'
fi
mapfile -t bench < <(python3 -c "$read_bench"'; print("\n".join(bench["files"]))' "$top")
[ ${#bench[@]} -gt 0 ] || { echo "BUILD FAIL: no bench with top $top"; exit 1; }

# Runs named as arguments (workload, stream ...), else those of the bench
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
else
  mapfile -t runs < <(python3 -c "$read_bench"'; print("\n".join(bench["plusargs"]))' "$top")
fi

# Build
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$build/obj" -o bench \
  -Irtl "${kit[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 20 '%Error' "$build/build.log"
    echo "BUILD FAIL: see $build/build.log"
    exit 1
  }
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs, one after another so that each time is its own
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=9.433 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  last=$(grep -v -E '^(- |FIGURE )' "$log" | sed '/^\s*$/d' | tail -1 || true)
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
  figures=$(grep '^FIGURE' "$log" | awk '{printf "%s=%s ", $2, $3}' || true)
  printf '%-22s %6.1f s  %s  %s\n' "$name" "$seconds" "${verdict:-no verdict}" "$figures"
done
printf 'runs %.1f s in all, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
