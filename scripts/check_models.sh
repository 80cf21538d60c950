#!/bin/bash
# Timing models against the flat database: check_models.sh VIEWS_DIR RESULTS_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 VIEWS_DIR RESULTS_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath -s "$1")
results=$(realpath -s "$2")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
revision=$(basename "$views")
cd "$root"

# A slack through the model may differ from the flat one by this much (ps)
tolerance=10

fail() {
  echo "check_models: FAIL $*" >&2
  exit 1
}

for file in "$results/6_final.odb" "$results/6_final.spef" "$views/iqme.v" "$views/iqme.lef" \
  "$views/iqme_func.sdc" "$views/iqme_shift.sdc" "$views"/iqme_{slow,fast}{,_early}.lib; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

flow_settings=$(env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory \
  -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS) ||
  fail "cannot read the flow's settings"
setting() {
  sed -n "s/^$1: *//p" <<< "$flow_settings"
}
lefs="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS) $views/iqme.lef"

work="$views/check"
mkdir -p "$work"
rm -f "$work"/*
table="$views/model_check.csv"
echo "revision,mode,corner,ports,largest_ps,port,check,flat_ps,model_ps,result" > "$table"

# run_openroad LOG NAME=VALUE ...
run_openroad() {
  local log=$1
  shift
  if ! env "$@" openroad -exit -no_init -threads "$threads" scripts/check_models.tcl > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    fail "check_models.tcl stopped, see $log"
  fi
}

# Flat database, both corners side by side on half the threads each
flat() {
  local mode=$1 corner=$2 libs=$3
  threads=$(( threads > 1 ? threads / 2 : 1 )) run_openroad "$work/flat_${mode}_$corner.log" IQME_LIBS="$libs" IQME_SDC="$views/iqme_$mode.sdc" \
    IQME_ODB="$results/6_final.odb" IQME_SPEF="$results/6_final.spef" \
    IQME_REFERENCES="$work/references_${mode}_$corner.txt" IQME_SLACKS="$work/flat_${mode}_$corner.txt"
}

model() {
  local mode=$1 corner=$2 libs=$3
  run_openroad "$work/model_${mode}_$corner.log" IQME_LIBS="$libs" IQME_SDC="$views/iqme_$mode.sdc" \
    IQME_MODEL="$views/iqme_$corner.lib" IQME_EARLY_MODEL="$views/iqme_${corner}_early.lib" \
    IQME_LEFS="$lefs" IQME_NETLIST="$views/iqme.v" IQME_REFERENCES="$work/references_${mode}_$corner.txt" \
    IQME_WRAPPER="$work/wrapper_${mode}_$corner" IQME_SLACKS="$work/model_${mode}_$corner.txt"
}

# Each port's setup and hold slack on both sides. A port constrained on one
# side only, or missing from one, fails the check; one that neither side
# constrains is counted in the log.
compare() {
  local mode=$1 corner=$2
  for file in flat_${mode}_$corner.txt model_${mode}_$corner.txt; do
    [ -s "$work/$file" ] || fail "$work/$file is missing or empty"
  done
  awk -v revision="$revision" -v mode="$mode" -v corner="$corner" -v tolerance="$tolerance" \
    -v details="$work/difference_${mode}_$corner.txt" '
    FILENAME ~ /excluded$/ {
      excluded[$1] = 1
      next
    }
    FILENAME ~ /flat_/ {
      flat[$1 " " $3] = $4
      next
    }
    {
      key = $1 " " $3
      seen[key] = 1
      if ($1 in excluded) {
        print key, "excluded, bounded by set_max_delay to inner pins" > details
        next
      }
      if (!(key in flat)) {
        print key, "missing on the flat database" > details
        problems++
        next
      }
      if (flat[key] == "none" && $4 == "none") {
        print key, "constrained on neither side" > details
        next
      }
      if (flat[key] == "none" || $4 == "none") {
        print key, "flat", flat[key], "model", $4, "constrained on one side only" > details
        problems++
        next
      }
      difference = $4 - flat[key]
      printf "%s flat %.3f model %.3f difference %.3f\n", key, flat[key], $4, difference > details
      size = difference < 0 ? -difference : difference
      if (size >= largest) {
        largest = size
        worst = key
        worst_flat = flat[key]
        worst_model = $4
      }
      ports[$1] = 1
    }
    END {
      for (key in flat) {
        if (!(key in seen)) {
          print key, "missing through the model" > details
          problems++
        }
      }
      count = 0
      for (port in ports) count++
      split(worst, part, " ")
      result = (problems == 0 && count > 0 && largest <= tolerance) ? "pass" : "FAIL"
      printf "%s,%s,%s,%d,%.2f,%s,%s,%.2f,%.2f,%s\n", revision, mode, corner, count, largest,
        part[1], part[2], worst_flat, worst_model, result
      exit (result != "pass")
    }' "$work/wrapper_${mode}_$corner.excluded" "$work/flat_${mode}_$corner.txt" "$work/model_${mode}_$corner.txt" \
    >> "$table" || status=1
}

slow_libs=$(setting SLOW_LIB_FILES)
fast_libs=$(setting FAST_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no corner libraries from the flow"
status=0
for mode in func shift; do
  flat "$mode" slow "$slow_libs" &
  slow_job=$!
  flat "$mode" fast "$fast_libs" &
  fast_job=$!
  wait $slow_job || fail "flat timing of $mode at slow"
  wait $fast_job || fail "flat timing of $mode at fast"
  model "$mode" slow "$slow_libs"
  model "$mode" fast "$fast_libs"
  compare "$mode" slow
  compare "$mode" fast
done

column -s, -t "$table"
echo "check_models: $revision took $SECONDS s"
[ $status -eq 0 ] || fail "a model differs from the flat database by more than $tolerance ps, or a port is missing, see $work"
echo "check_models: PASS $revision, every port within $tolerance ps"
