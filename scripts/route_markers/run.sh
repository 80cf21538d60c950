#!/bin/bash
# Router markers left by functional ECO 1's route stage on both delivered revisions: run.sh BUILD OUT_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
build=$(realpath "$1")
mkdir -p "$2"
cd "$2"
threads=${NUM_CORES:-4}
python=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
eco_area=148.489,49.241,205.531,96.109

for revision in fix_a revb_2; do
  results=$build/flow/results/asap7/iqme/$revision
  reports=$build/flow/reports/asap7/iqme/$revision
  last_check=$(ls -v "$reports"/6_0_fix_check_*.rpt | tail -n 1)
  python3 "$here/list_markers.py" "$results" "$last_check" "markers_$revision.tsv"

  # The checker near the markers and over the ECO's area, with the gcell grid as routed and moved by 1 um
  for database in 6_0_fix_route 6_final; do
    for shift in 0 1.0; do
      name=${database}_${revision}_near_$shift
      openroad -python -exit -threads "$threads" "$here/check_final.py" "$results/$database.odb" \
        "markers_$revision.tsv" "$name" "$threads" "$shift" > "$name.log" 2>&1
      name=${database}_${revision}_area_$shift
      openroad -python -exit -threads "$threads" "$here/check_final.py" "$results/$database.odb" \
        "markers_$revision.tsv" "$name" "$threads" "$shift" "$eco_area" > "$name.log" 2>&1
    done
  done

  # Merged shapes in the streamed layout
  "$python" "$here/measure_gds.py" "$results/6_final.gds" "markers_$revision.tsv" > "gds_$revision.txt"
done

# Sign-off's DRC windows at the markers, in its own and the seeded runs
seeded() {
  for folder in "$build"/review/drc_$1_seed*; do
    [ -d "$folder" ] && echo "$folder"
  done
}
"$python" "$here/drc_windows_at.py" "$build/flow/results/asap7/iqme/fix_a/6_final.gds" markers_fix_a.tsv \
  windows_fix_a.tsv "$build/signoff/iqme" $(seeded a) > windows_fix_a.log
"$python" "$here/drc_windows_at.py" "$build/flow/results/asap7/iqme/revb_2/6_final.gds" markers_revb_2.tsv \
  windows_revb_2.tsv "$build/signoff/iqme_b-2" $(seeded b) > windows_revb_2.log

for log in 6_*.log; do
  grep -h "markers in" "$log" | sed "s/^check_final:/${log%.log}:/"
  echo "  at the markers: $(grep -c 'AT SPOT' "$log" || true)"
done
