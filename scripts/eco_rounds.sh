#!/bin/bash
# Cells that each ECO touched, measured against the database before it:
# eco_rounds.sh WORK "B_ROUNDS" OUT_DIR ["C_ROUNDS"]
set -euo pipefail

work="$1"
rounds="$2"
out="$3"
c_rounds="${4:-}"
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
    revb_3 | revc_2 | fix2_a) echo eco/functional_eco_2.tcl ;;
    revc_*) echo "eco/revc_round_${1#revc_}.tcl" ;;
    *) fail "no script known for $1" ;;
  esac
}

share() {
  awk -v n="$1" -v all=$instances 'BEGIN { printf "%.2f", 100 * n / all }'
}

# Revision B's rounds from revision A's hold ECO database, then revision C's
# rounds from B's round 2, then revision A's functional ECOs from the same
# database as B. touched_in_all adds up the rounds of B, and of B's first two
# and C's, so a cell touched in two rounds counts twice. touched_against_a
# compares the round's database with revision A's hold ECO database directly,
# as sign-off's [frozen] check does, so such a cell counts once.
echo "revision,round,script,cells_resized,cells_added,cells_removed,cells_moved,nets_rerouted,touched_in_all,share_of_revision_a_pct,touched_against_a"
dump "$results/eco/6_final.odb" "$out/eco.txt"
previous="$out/eco.txt"
total=0

# round REVISION VARIANT ROUND
round() {
  local revision="$1" variant="$2" number="$3"
  dump "$results/$variant/6_final.odb" "$out/$variant.txt"
  counts=$(compare "$previous" "$out/$variant.txt") || fail "cannot compare $variant with the database before it"
  read -r resized added removed moved rerouted <<< "$counts"
  total=$((total + resized + added + removed + moved))
  counts=$(compare "$out/eco.txt" "$out/$variant.txt") || fail "cannot compare $variant with revision A's database"
  read -r a_resized a_added a_removed a_moved a_rerouted <<< "$counts"
  echo "$revision,$number,$(script_of $variant),$resized,$added,$removed,$moved,$rerouted,$total,$(share $total),$((a_resized + a_added + a_removed + a_moved))"
  previous="$out/$variant.txt"
}

# Revision C starts from round 2 of revision B
c_start=2
start_total=0
for number in $rounds; do
  round B "revb_$number" "$number"
  if [ "$number" -eq "$c_start" ]; then
    start_total=$total
  fi
done
[ -s "$out/revb_$c_start.txt" ] || fail "revision C starts from revb_$c_start, which is not among the rounds"
previous="$out/revb_$c_start.txt"
total=$start_total
for number in $c_rounds; do
  round C "revc_$number" "$number"
done

previous="$out/eco.txt"
total=0
round A fix_a fix
round A fix2_a fix2
