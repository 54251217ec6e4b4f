#!/usr/bin/env bash
# ===========================================================================
# run.sh : proof of the handshake crossing
# ===========================================================================
# Exits non-zero unless every task passes: a failed, undecided or timed-out
# proof, or a cover statement that cannot be reached, is a failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control/formal}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/formal
limit=${TIME_LIMIT:-3600}

rm -rf "$build"
mkdir -p "$build"
sed -e "s|^\.\./\.\./rtl/|$rtl/|" -e "s|^crossing_|$here/crossing_|" "$here/crossing.sby" > "$build/crossing.sby"

cd "$build"
tasks="safety delivery cover"

# The tasks are independent, so they run side by side.
for task in $tasks; do
  timeout "$limit" sby -f crossing.sby "$task" > "$task.log" 2>&1 &
done
wait || true

status=0
for task in $tasks; do
  result=$(cat "crossing_$task/status" 2>/dev/null || echo "NO RESULT")
  echo "crossing $task: $result"
  grep -E "failed assertion|unreached cover|counterexample trace" "$task.log" || true
  case "$result" in
    PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
