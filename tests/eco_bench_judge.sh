#!/usr/bin/env bash
# ==============================================================================
# eco_bench_judge.sh : a saturation run must fail on the base RTL
# ==============================================================================
#
# Usage: eco_bench_judge.sh bench|table LOG
# Exit 0 only when the run reached its end and failed through record or
# pixel-table mismatches alone, which the saturation rule explains.

set -uo pipefail

kind=$1
log=$2
name=$(basename "$log" .log)

if [ ! -s "$log" ]; then
  echo "$name: FAIL, no log"
  exit 1
fi

# Top-level bench runs
if [ "$kind" = bench ]; then
  if grep -q '^BENCH PASS' "$log"; then
    echo "$name: FAIL, the run passes on the base RTL, so it does not test the rule"
    exit 1
  fi
  if ! grep -q '^BENCH FAIL' "$log"; then
    echo "$name: FAIL, no verdict (build error, crash or time-out), see $log"
    exit 1
  fi

  expected='^ERROR [^ ]+ (record at .*: event .*(record differs from the model|saturated count)|run at .*records matched the model)|^ERROR [^ ]+: further errors'
  other=$(grep '^ERROR ' "$log" | grep -cvE "$expected")
  records=$(grep -cE '^ERROR [^ ]+ record at .*record differs from the model' "$log")
  counts=$(grep -cE '^ERROR [^ ]+ record at .*saturated count' "$log")
  if [ "$other" -ne 0 ]; then
    echo "$name: FAIL, $other errors other than record mismatches, see $log"
    grep '^ERROR ' "$log" | grep -vE "$expected" | head -5
    exit 1
  fi
  if [ "$records" -eq 0 ] || [ "$counts" -eq 0 ]; then
    echo "$name: FAIL, $records record and $counts saturated-count mismatches, both must be seen"
    exit 1
  fi
  echo "$name: fails on the base RTL as required ($records record mismatches, $counts of them in the saturated count)"
  exit 0
fi

# Pixel-table test with the rule in the model's tables
if [ "$kind" = table ]; then
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$name: FAIL, no summary line (build error, crash or time-out), see $log"
    exit 1
  fi
  if [ "${summary#* passed, }" = "0 failed" ]; then
    echo "$name: FAIL, the pixel-table test passes on the base RTL with the rule ($summary)"
    exit 1
  fi

  expected='^  error: (pixel \([0-9]+, [0-9]+\) entry [0-9a-f]{8}, not [0-9a-f]{8} \(1 writes\)|record seeds [0-9]+, not [0-9]+)$'
  other=$(grep -E '^  error' "$log" | grep -cvE "$expected")
  flags=$(grep -cE 'entry [0-3][0-9a-f]{7}, not [4-7][0-9a-f]{7} ' "$log")
  if [ "$other" -ne 0 ]; then
    echo "$name: FAIL, $other errors other than entry and seed-count mismatches, see $log"
    grep -E '^  error' "$log" | grep -vE "$expected" | head -5
    exit 1
  fi
  if [ "$flags" -eq 0 ]; then
    echo "$name: FAIL, no entry seen with bit 30 missing"
    exit 1
  fi
  echo "$name: fails on the base RTL as required ($summary, $flags entries with bit 30 missing)"
  exit 0
fi

echo "eco_bench_judge: unknown kind $kind"
exit 1
