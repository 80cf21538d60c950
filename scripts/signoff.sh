#!/bin/bash
# Full sign-off of the routed block: the signoff command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

results="${IQME_RESULTS:-build/flow/results/asap7/iqme/eco}"
out="${IQME_SIGNOFF_OUT:-build/signoff/iqme}"
threads="${NUM_CORES:-8}"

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

# Only SIGNOFF PASS passes. OPEN means that every miss is a pending row,
# and the block is still not signed off.
whole_run() {
  mkdir -p "$(dirname "$out")"
  signoff run signoff/iqme.toml -j "$threads" -D results="$results" --out "$out" --record | tee "$out.log"
  grep -q '^SIGNOFF PASS' "$out.log"
}

step signoff whole_run
step xcheck bash tests/xcheck/run.sh build/xcheck
step scan bash tests/scan/run.sh "$results/6_final.odb" build/checks/scan
step clock_tree env IQME_ODB="$results/6_final.odb" IQME_SPEF="$results/6_final.spef" \
  openroad -exit -no_init -threads "$threads" scripts/check_clock_tree.tcl
step vt_share env IQME_ODB="$results/6_final.odb" openroad -exit -no_init scripts/check_vt_share.tcl
step floorplan env IQME_ODB="$results/6_final.odb" IQME_CONFIG=flow/config.mk \
  openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
