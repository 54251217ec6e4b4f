#!/usr/bin/env bash
# ===========================================================================
# mutant.sh : delivery proof on a core that drops its acknowledge
# ===========================================================================
# Exits 0 only when the delivery task fails on the mutant. A pass, a
# time-out or an undecided proof is a failure of this check.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control/formal_mutant}

rm -rf "$build"
mkdir -p "$build/rtl"

# Core half that never raises its acknowledge
cp "$root/rtl/ipe_pkg.sv" "$root/rtl/ipe_sync.sv" "$root/rtl/ipe_handshake_fabric.sv" "$build/rtl/"
sed "s/\(acknowledge *<= *\)request_seen;/\11'b0;/" "$root/rtl/ipe_handshake_core.sv" > "$build/rtl/ipe_handshake_core.sv"
if cmp -s "$root/rtl/ipe_handshake_core.sv" "$build/rtl/ipe_handshake_core.sv"; then
  echo "crossing mutant: acknowledge assignment not found in the core half"
  exit 1
fi

TASKS=delivery RTL_DIR="$build/rtl" BUILD_DIR="$build/proof" bash "$root/tests/formal/run.sh" || true

result=$(cat "$build/proof/delivery/crossing_delivery/status" 2>/dev/null || echo "NO RESULT")
case "$result" in
  FAIL*)
    echo "crossing mutant: delivery fails on the dropped acknowledge"
    ;;
  *)
    echo "crossing mutant: delivery gave $result on the dropped acknowledge"
    exit 1
    ;;
esac
