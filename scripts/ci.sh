#!/bin/bash
# The checks that CI runs on every landing, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

# A signoff run counts only when its verdict line is there and is not FAIL or ERROR
signoff_step() {
  local out="$1"
  shift
  signoff run signoff/iqme.toml "$@" --out "$out" >"$out.log" 2>&1
  local status=$?
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log" && [ "$status" -eq 0 ]
}

# Placement, then the checks on the placed database
layout_steps() {
  if ! make place NUM_CORES=8 >build/ci/place.log 2>&1; then
    printf '%s\n' place early floorplan >>build/ci/failed
    return
  fi
  signoff_step build/ci/early --early build/flow/results/asap7/iqme/base/3_place.odb || echo "early" >>build/ci/failed
  make check-floorplan NUM_CORES=8 >build/ci/floorplan.log 2>&1 || echo "floorplan" >>build/ci/failed
}

rm -rf build/ci
mkdir -p build/ci
: >build/ci/failed
start=$(date +%s)

# The delivered RTL is the frozen RTL with functional ECOs 1 and 2 applied
make fix2-rtl >build/ci/fix-rtl.log 2>&1 || echo "function" >>build/ci/failed

# The function group runs beside synthesis and placement, which use at most
# two cores for most of their time
{ signoff_step build/ci/function --only lock,design,bench,mutants,coverage -j 6 || echo "function" >>build/ci/failed; } &
{ make xcheck >build/ci/xcheck.log 2>&1 || echo "xcheck" >>build/ci/failed; } &
{ make prefetch >build/ci/prefetch.log 2>&1 || echo "prefetch" >>build/ci/failed; } &
{ make counters >build/ci/counters.log 2>&1 || echo "counters" >>build/ci/failed; } &
layout_steps &
wait

for step in function place early floorplan xcheck prefetch counters; do
  echo "=== $step"
  case $step in
    function|early) tail -n 20 "build/ci/$step.log" ;;
    *) tail -n 5 "build/ci/$step.log" ;;
  esac
done

failed=$(sort -u build/ci/failed | wc -l)
names=$(sort -u build/ci/failed | tr '\n' ' ')
echo "failed steps: ${names:-none}"
echo "ci: $((7 - failed)) passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
