#!/bin/bash
# Scan shift simulation through every chain of a stitched iqme database.
# usage: tests/scan/run.sh DATABASE [work folder, default build/checks/scan]
# Exits 0 only when the simulation ends in SCAN PASS.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no database given"
database=$1
work=${2:-build/checks/scan}
[ -r "$database" ] || fail "cannot read $database"
jobs=${SCAN_JOBS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The work folder is emptied first, so it must lie under build/
case "$work" in
  build/?*) ;;
  *) fail "work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Netlist and chain table
IQME_ODB=$database IQME_SCAN_WORK=$work timeout 600 openroad -exit -no_init -threads "$jobs" tests/scan/netlist.tcl \
  > "$work/netlist.log" 2>&1
status=$?
grep '^SCAN FAIL' "$work/netlist.log"
[ $status -eq 0 ] || fail "netlist and chain trace (see $work/netlist.log)"
for file in iqme_scan.v chains.svh chains.txt masters.txt; do
  [ -s "$work/$file" ] || fail "$work/$file was not written"
done

# Cell models from the kit's Liberty functions. Function is the same at every
# corner, so the slow-corner files serve.
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    liberty+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for file in "${liberty[@]}"; do
  [ -r "$file" ] || fail "no Liberty file $file"
done
[ ${#liberty[@]} -eq 15 ] || fail "expected 15 slow-corner Liberty files, found ${#liberty[@]}"

# Yosys drops the ICG cells, whose output is a state function, so they get the
# project's own clock-gate model under each name that the netlist uses.
timeout 300 yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not model the cells (see $work/cells.log)"
: > "$work/clock_gates.v"
for master in $(grep '^ICG' "$work/masters.txt"); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$master/" tb/cells/ICGx1_ASAP7_75t_L.v >> "$work/clock_gates.v"
done

# Every standard cell in the netlist needs a model
grep -o '^module [A-Za-z0-9_]*' "$work/cells.v" "$work/clock_gates.v" | awk '{print $2}' | sort -u > "$work/modelled.txt"
for model in tb/models/*.v; do
  basename "$model" .v
done | sort -u >> "$work/modelled.txt"
missing=$(sort -u "$work/masters.txt" | comm -23 - <(sort -u "$work/modelled.txt"))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Build and run. The run takes under a second, so the C++ is compiled without
# optimization, which more than halves the build time.
timeout 1200 verilator --binary --timing -j "$jobs" -O1 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" -I"$work" -o scan_sim \
  tests/scan/scan_tb.sv "$work/iqme_scan.v" "$work/cells.v" "$work/clock_gates.v" tb/models/*.v \
  > "$work/build.log" 2>&1 || fail "verilator build (see $work/build.log)"

timeout 600 "$work/obj/scan_sim" > "$work/sim.log" 2>&1
status=$?
grep -v '^- ' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status"
[ "$(grep -c '^SCAN PASS$' "$work/sim.log")" = 1 ] || fail "no SCAN PASS line in $work/sim.log"
grep -q '^SCAN FAIL' "$work/sim.log" && fail "see $work/sim.log"
exit 0
