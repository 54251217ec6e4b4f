#!/usr/bin/env bash
# ===========================================================================
# run.sh : build the testbench in Verilator and run every case
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
design=${DESIGN:-design.json}
rtl_list=${RTL_LIST:-$(dirname "$design")/rtl/files.f}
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

# Bench of the design description, or with TOP=ipe_tb_gates the clock gate
# bench: the same files with the gate and macro checkers beside them, and the
# shift run added to the bench's runs
top=${TOP:-ipe_tb}
read_bench='import json, os, sys
bench = json.load(open(sys.argv[1]))["bench"]
if sys.argv[2] == "ipe_tb_gates":
    folder = os.path.dirname(bench["files"][-1])
    bench["files"] += [os.path.join(folder, name) for name in ("ipe_tb_gate_checker.sv", "ipe_tb_macro_checker.sv", "ipe_tb_gates.sv")]
    bench["plusargs"] += ["+test=shift +cases=workload"]
elif sys.argv[2] != bench["top"]:
    bench["files"] = []
files = bench["files"]'
mapfile -t bench < <(python3 -c "$read_bench"'; print("\n".join(files))' "$design" "$top")
[ ${#bench[@]} -gt 0 ] || { echo "BUILD FAIL: no bench with top $top"; exit 1; }

# Runs named as arguments (workload, stream ...), else those of the bench
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
else
  mapfile -t runs < <(python3 -c "$read_bench"'; print("\n".join(bench["plusargs"]))' "$design" "$top")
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
