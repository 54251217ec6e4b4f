#!/usr/bin/env bash
# ===========================================================================
# run.sh : build and run the control unit testbenches
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/control
mkdir -p "$build"

# Lint
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ipe_sample_writer "$rtl/ipe_pkg.sv" "$rtl/ipe_sample_writer.sv"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module ipe_sequencer "$rtl/ipe_pkg.sv" "$rtl/ipe_sequencer.sv"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module ipe_ahb_regs "$rtl/ipe_pkg.sv" "$rtl/ipe_ahb_regs.sv"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ipe_handshake_core "$rtl/ipe_pkg.sv" "$rtl/ipe_sync.sv" "$rtl/ipe_handshake_core.sv"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ipe_handshake_fabric "$rtl/ipe_pkg.sv" "$rtl/ipe_sync.sv" "$rtl/ipe_handshake_fabric.sv"

# Build and run each testbench
status=0
for unit in sample_writer sequencer ahb_regs; do
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_$unit" -Mdir "$build/obj_$unit" -o "tb_$unit" \
    "$rtl/ipe_pkg.sv" "$rtl/ipe_$unit.sv" "$here/tb_$unit.sv" > "$build/build_$unit.log"
  if ! "$build/obj_$unit/tb_$unit" +verilator+seed+"${SEED:-1}" | tee "$build/run_$unit.log"; then
    status=1
  fi
  if ! grep -q " 0 failed" "$build/run_$unit.log"; then
    status=1
  fi
done
exit $status
