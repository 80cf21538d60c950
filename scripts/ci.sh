#!/bin/bash
# The checks that CI runs on every landing, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# A signoff run counts only when its verdict line is there and is not FAIL or ERROR
signoff_step() {
  local out="$1"
  shift
  signoff run signoff/iqme.toml "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci
step function signoff_step build/ci/function --only lock,design,bench,mutants,coverage
step place make place
step early signoff_step build/ci/early --early build/flow/results/asap7/iqme/base/3_place.odb
step floorplan make check-floorplan
step xcheck make xcheck

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
