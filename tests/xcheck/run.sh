#!/bin/bash
# Four-state X check of iqme under Icarus; exits 1 unless the simulation ends in XCHECK PASS.
# usage: tests/xcheck/run.sh [work folder, default build/xcheck] [RTL folder, default rtl]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/xcheck}
rtl=${2:-rtl}
mkdir -p "$work"

# Icarus does not take the RTL's concurrent assertions; Verilator checks them in the bench.
if ! iverilog -g2012 -gno-assertions -o "$work/xcheck.vvp" -s iqme_xcheck_tb \
    "$rtl"/*.sv tb/models/*.v tb/cells/ICGx1_ASAP7_75t_L.v tests/xcheck/iqme_xcheck_tb.sv \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

timeout 300 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
tail -n 12 "$work/sim.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulator exit $status"
  exit 1
fi
if [ "$(grep -c '^XCHECK PASS$' "$work/sim.log")" != 1 ] || grep -q '^XCHECK FAIL' "$work/sim.log"; then
  echo "XCHECK FAIL"
  exit 1
fi
