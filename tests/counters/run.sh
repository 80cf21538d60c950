#!/bin/bash
# FRAME_CHIRPS saturation and SOLVES wrap, each in a long run of its own.
# usage: tests/counters/run.sh OUT_DIR   (IQME_RTL_DIR selects the RTL folder, default rtl)
set -euo pipefail

fail() {
  echo "COUNTERS FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: tests/counters/run.sh OUT_DIR"
mkdir -p "$1"
work=$(cd "$1" && pwd)
cd "$(dirname "$0")/../.."
rtl=${IQME_RTL_DIR:-rtl}
[ -d "$rtl" ] || fail "no RTL folder $rtl"
started=$SECONDS

sources=()
while read -r file; do
  sources+=("$rtl/${file#rtl/}")
done < <(jq -r '.files[]' design.json)
sources+=(tb/models/*.v tb/cells/*.v tests/counters/counters_tb.sv)

# Build
# The frame test runs about 134 million clk cycles, so the model is compiled with -O3.
rm -rf "$work/obj"
if ! verilator --timing --timescale 1ns/1ps --threads 1 -O3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --build -j 2 -MAKEFLAGS "OPT_FAST=-O3" --Mdir "$work/obj" --prefix Vcounters -o counters \
    --top-module iqme_counters_tb -I"$rtl" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "build of $rtl (see $work/build.log)"
fi
[ -x "$work/obj/counters" ] || fail "no binary after the build"

# Runs, one core each
tests=(frame_chirps solves)
for test in "${tests[@]}"; do
  ( start=$SECONDS
    status=0
    timeout 1800 "$work/obj/counters" +test="$test" > "$work/$test.log" 2>&1 || status=$?
    echo "exit $status after $((SECONDS - start)) s" >> "$work/$test.log" ) &
done
wait

failed=()
for test in "${tests[@]}"; do
  log="$work/$test.log"
  grep -E '^(FRAME_CHIRPS|SOLVES|STATUS) reads|^SOLVES preloaded|^ERROR' "$log" || true
  if grep -q "^COUNTERS PASS: $test\$" "$log" && ! grep -q '^ERROR' "$log" && grep -q '^exit 0 ' "$log"; then
    echo "pass  $test ($(tail -n 1 "$log" | sed 's/^exit 0 after //'))"
  else
    echo "FAIL  $test (see $log)"
    failed+=("$test")
  fi
done

echo "time $((SECONDS - started)) s, RTL from $rtl"
[ ${#failed[@]} -eq 0 ] || fail "${failed[*]}"
echo "COUNTERS PASS"
