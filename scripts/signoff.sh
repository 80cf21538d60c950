#!/bin/bash
# Full sign-off of the three revisions: the signoff command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

flow_results=build/flow/results/asap7/iqme
round="${IQME_REVB_ROUND:-3}"
c_round="${IQME_REVC_ROUND:-2}"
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
  local config="$1" setting="$2" out="$3" cores="$4"
  mkdir -p "$(dirname "$out")"
  signoff run "$config" -j "$cores" -D "$setting" --out "$out" --record >"$out.log" 2>&1
}

verdict() {
  local pid="$1" out="$2"
  wait "$pid"
  cat "$out.log"
  grep -q '^SIGNOFF PASS' "$out.log"
}

# The project's checks on one routed database
checks() {
  local tag="$1" results="$2"
  step "$tag scan" bash tests/scan/run.sh "$results/6_final.odb" "build/checks/$tag/scan"
  step "$tag clock_tree" env IQME_ODB="$results/6_final.odb" IQME_SPEF="$results/6_final.spef" \
    openroad -exit -no_init -threads "$threads" scripts/check_clock_tree.tcl
  step "$tag vt_share" env IQME_ODB="$results/6_final.odb" openroad -exit -no_init scripts/check_vt_share.tcl
  step "$tag floorplan" env IQME_ODB="$results/6_final.odb" IQME_CONFIG=flow/config.mk \
    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
}

# Revision A with functional ECOs 1 and 2, and the last rounds of revisions B and C,
# each on its own database. Earlier rounds keep the records of their own runs.
# Two whole runs go side by side and share the cores. With three at once the
# kernel stopped one routing check for memory (9.5 GB), so the third waits
# for the first to end.
tags=(iqme "iqme_b-$round" "iqme_c-$c_round")
configs=(signoff/iqme.toml signoff/iqme_b.toml signoff/iqme_c.toml)
settings=("results=$flow_results/fix2_a" "round=$round" "round=$c_round")
databases=("$flow_results/fix2_a" "$flow_results/revb_$round" "$flow_results/revc_$c_round")
side_by_side=2
share=$(( threads / side_by_side > 2 ? threads / side_by_side : 2 ))

pids=()
for index in "${!tags[@]}"; do
  if [ "$index" -ge "$side_by_side" ]; then
    wait "${pids[$((index - side_by_side))]}"
  fi
  whole_run "${configs[$index]}" "${settings[$index]}" "build/signoff/${tags[$index]}" "$share" &
  pids+=($!)
done

step xcheck bash tests/xcheck/run.sh build/xcheck build/fix2/rtl/rtl
for index in "${!tags[@]}"; do
  checks "${tags[$index]}" "${databases[$index]}"
done
for index in "${!tags[@]}"; do
  step "${tags[$index]} signoff" verdict "${pids[$index]}" "build/signoff/${tags[$index]}"
done

# Every run writes runs/signoff.csv under its own name, so each one's rows must still be there
for tag in "${tags[@]}"; do
  step "$tag record" grep -q "^$tag,setup_slack_ns," runs/signoff.csv
done

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
