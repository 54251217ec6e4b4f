#!/bin/bash
# ===========================================================================
# run.sh : parameter unit test
# ===========================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit_parameters"
mkdir -p "$build"

# Vectors
export PYTHONDONTWRITEBYTECODE=1
python3 "$here/make_vectors.py" "$build/vectors"

# Simulation
rtl="$root/rtl"
verilator --binary --timing --assert --timescale 1ns/1ps \
  -j 4 --top-module tb_ipe_parameters -Mdir "$build/obj" \
  "$rtl/ipe_pkg.sv" "$rtl/ipe_parameters_pkg.sv" \
  "$rtl/ipe_parameters_sequencer.sv" "$rtl/ipe_parameters_engine.sv" \
  "$rtl/ipe_parameters.sv" "$here/tb_ipe_parameters.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/Vtb_ipe_parameters" +vectors="$build/vectors" | tee "$build/sim.log"
