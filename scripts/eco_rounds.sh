#!/bin/bash
# Cells that each ECO touched, measured against the database before it: eco_rounds.sh WORK "ROUNDS" OUT_DIR
set -euo pipefail

work="$1"
rounds="$2"
out="$3"
results="$work/results/asap7/iqme"
instances=52155
mkdir -p "$out"

fail() {
  echo "eco_rounds: FAIL $*" >&2
  exit 1
}

dump() {
  local odb="$1" file="$2"
  [ -s "$odb" ] || fail "no database $odb"
  IQME_ODB="$odb" IQME_DUMP="$file" openroad -exit -no_init scripts/dump_instances.tcl > "$file.log" 2>&1 ||
    fail "cannot read $odb, see $file.log"
  grep -q '^dump_instances: wrote' "$file.log" || fail "no dump of $odb, see $file.log"
  [ -s "$file" ] || fail "empty dump of $odb"
}

# compare BEFORE AFTER: resized, added, removed, moved cells and rerouted nets
compare() {
  awk '
    $1 != "inst" && $1 != "net" { print "unparsed " FILENAME ": " $0 > "/dev/stderr"; bad = 1; exit }
    FNR == NR && $1 == "inst" { master[$2] = $3; place[$2] = $4 " " $5 " " $6; next }
    FNR == NR && $1 == "net" { wire[$2] = $3 " " $4; next }
    $1 == "inst" {
      seen[$2] = 1
      if (!($2 in master)) { added++; next }
      if (master[$2] != $3) resized++
      if (place[$2] != $4 " " $5 " " $6) moved++
      next
    }
    $1 == "net" && ($2 in wire) && wire[$2] != $3 " " $4 { rerouted++ }
    END {
      if (bad) exit 1
      for (name in master) if (!(name in seen)) removed++
      printf "%d %d %d %d %d\n", resized, added, removed, moved, rerouted
    }' "$1" "$2"
}

script_of() {
  case $1 in
    revb_1) echo eco/revb_round_1.tcl ;;
    revb_2 | fix_a) echo eco/cross_width.tcl ;;
    *) fail "no script known for $1" ;;
  esac
}

# Revision B's rounds from revision A's hold ECO database, then revision A's
# functional ECO from the same database. The share counts B's rounds together.
echo "revision,round,script,cells_resized,cells_added,cells_removed,cells_moved,nets_rerouted,touched_in_all,share_of_revision_a_pct"
dump "$results/eco/6_final.odb" "$out/eco.txt"
previous="$out/eco.txt"
total=0
for round in $rounds; do
  dump "$results/revb_$round/6_final.odb" "$out/revb_$round.txt"
  counts=$(compare "$previous" "$out/revb_$round.txt") || fail "cannot compare round $round with the database before it"
  read -r resized added removed moved rerouted <<< "$counts"
  total=$((total + resized + added + removed + moved))
  echo "B,$round,$(script_of revb_$round),$resized,$added,$removed,$moved,$rerouted,$total,$(awk -v n=$total -v all=$instances 'BEGIN { printf "%.2f", 100 * n / all }')"
  previous="$out/revb_$round.txt"
done

dump "$results/fix_a/6_final.odb" "$out/fix_a.txt"
counts=$(compare "$out/eco.txt" "$out/fix_a.txt") || fail "cannot compare revision A's functional ECO with the database before it"
read -r resized added removed moved rerouted <<< "$counts"
total=$((resized + added + removed + moved))
echo "A,fix,$(script_of fix_a),$resized,$added,$removed,$moved,$rerouted,$total,$(awk -v n=$total -v all=$instances 'BEGIN { printf "%.2f", 100 * n / all }')"
