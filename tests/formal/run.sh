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
# Each task ends within two minutes at a load of 13 to 18 on 15 cores. A
# task still running at the limit fails like an undecided one.
limit=${TIME_LIMIT:-1800}

rm -rf "$build"
tasks=${TASKS:-safety delivery cover}

# The tasks are independent, so they run side by side. Each runs in a folder
# of its own, since tasks of one file share a status database, which fails
# with a disk I/O error when they open it together.
for task in $tasks; do
  mkdir -p "$build/$task"
  sed -e "s|^\.\./\.\./rtl/|$rtl/|" -e "s|^crossing_|$here/crossing_|" "$here/crossing.sby" > "$build/$task/crossing.sby"
  (cd "$build/$task" && timeout "$limit" sby -f crossing.sby "$task" > "$task.log" 2>&1) &
done
wait || true

status=0
for task in $tasks; do
  result=$(cat "$build/$task/crossing_$task/status" 2>/dev/null || echo "NO RESULT")
  echo "crossing $task: $result"
  grep -E "failed assertion|unreached cover|counterexample trace|Error" "$build/$task/$task.log" || true
  case "$result" in
    PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
