# Vt mix of the standard cells, SLVT at most 28%
# Usage: IQME_ODB=<placed or later .odb> openroad -exit -no_init scripts/check_vt_share.tcl

set limit 28.0

if {![info exists ::env(IQME_ODB)] || ![file readable $::env(IQME_ODB)]} {
  puts "FAIL vt_share: IQME_ODB does not name a readable file"
  exit 1
}
if {[catch {read_db $::env(IQME_ODB)} message]} {
  puts "FAIL vt_share: cannot read $::env(IQME_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt_share: $::env(IQME_ODB) holds no design"
  exit 1
}

# Fill, decap and tap cells are physical only and do not count. The LEF gives
# fill and decap the class CORE SPACER and taps CORE WELLTAP, and the names are
# checked too in case a view classes them otherwise.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names {^(FILLER|DECAP|TAPCELL)}

set count [dict create L 0 R 0 SL 0]
set excluded [dict create fill 0 decap 0 tap 0 other 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in $physical_types || [regexp $physical_names $name]} {
    switch -regexp -- $name {
      {^FILLER} { dict incr excluded fill }
      {^DECAP} { dict incr excluded decap }
      {^TAPCELL} { dict incr excluded tap }
      default { dict incr excluded other }
    }
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr count $flavor
  } else {
    lappend unknown $name
  }
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
puts "Design:   [$block getName] from $::env(IQME_ODB)"
puts "Excluded: [dict get $excluded tap] tap, [dict get $excluded fill] fill, [dict get $excluded decap] decap, [dict get $excluded other] other physical cells, and the SRAM macros"
if {[llength $unknown]} {
  set masters [lsort -unique $unknown]
  puts "FAIL vt_share: [llength $unknown] standard cells of no known Vt, e.g. [join [lrange $masters 0 4] {, }]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL vt_share: no standard cells found"
  exit 1
}

foreach {flavor label} {L LVT R RVT SL SLVT} {
  set share [expr {100.0 * [dict get $count $flavor] / $cells}]
  puts [format "%-5s %7d cells  %5.1f%%" $label [dict get $count $flavor] $share]
}
puts [format "%-5s %7d cells" total $cells]

set slvt [expr {100.0 * [dict get $count SL] / $cells}]
if {$slvt > $limit} {
  puts [format "FAIL vt_share: SLVT %.1f%% of %d cells, above %.0f%%" $slvt $cells $limit]
  exit 1
}
puts [format "PASS vt_share: SLVT %.1f%% of %d cells, at most %.0f%%" $slvt $cells $limit]
