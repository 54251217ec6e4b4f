#!/usr/bin/env bash
# ==============================================================================
# metal_bench_judge.sh : a small-image run must fail on release 1.1
# ==============================================================================
#
# Usage: metal_bench_judge.sh LOG
# Exit 0 only when the run reached its verdict and failed through record
# word 0 bit 42 alone: model mismatches in the field small and nothing else,
# the same count of flag errors against npix, and the shortfall of matched
# records that follows from them.

set -uo pipefail

log=$1
name=$(basename "$log" .log)

if [ ! -s "$log" ]; then
  echo "$name: FAIL, no log"
  exit 1
fi

if grep -q '^BENCH PASS' "$log"; then
  echo "$name: FAIL, the run passes on release 1.1, so it does not test the flag"
  exit 1
fi
verdict=$(grep -E '^BENCH FAIL [^ ]+: [0-9]+ errors$' "$log" | tail -1)
if [ -z "$verdict" ]; then
  echo "$name: FAIL, no verdict (build error, crash or time-out), see $log"
  exit 1
fi

# Every error is printed up to the bench's limit, so all must be classified
if grep -qE '^ERROR [^ ]+: further errors' "$log"; then
  echo "$name: FAIL, more errors than the bench prints, see $log"
  exit 1
fi

model='^ERROR [^ ]+ record at .*: event .* record differs from the model with threshold words \{[0-9a-f ]+\}: small [01] \(want [01]\)$'
rule='^ERROR [^ ]+ record at .*: event .*: small flag [01] with npix [0-9]+$'
short='^ERROR [^ ]+ run at .*: [0-9]+ records matched the model, the run expects at least [0-9]+$'

errors=$(grep -c '^ERROR ' "$log")
mismatches=$(grep -cE "$model" "$log")
flags=$(grep -cE "$rule" "$log")
shortfall=$(grep -cE "$short" "$log")
other=$((errors - mismatches - flags - shortfall))
stated=$(echo "$verdict" | awk '{print $4}')

if [ "$stated" -ne "$errors" ]; then
  echo "$name: FAIL, the verdict counts $stated errors and $errors are printed"
  exit 1
fi
if [ "$other" -ne 0 ]; then
  echo "$name: FAIL, $other errors other than the flag, see $log"
  grep '^ERROR ' "$log" | grep -vE "$model|$rule|$short" | head -5
  exit 1
fi
if [ "$mismatches" -eq 0 ] || [ "$mismatches" -ne "$flags" ]; then
  echo "$name: FAIL, $mismatches model mismatches at bit 42 and $flags flag errors, both must be seen for the same records"
  exit 1
fi
echo "$name: fails on release 1.1 as required ($mismatches records differ from the model at bit 42 alone, each also breaks the flag rule)"
exit 0
