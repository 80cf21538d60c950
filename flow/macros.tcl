# SRAM placement: profile columns A | spine A | B | C | spine B | D from the west,
# the sums and matrix macros in the east column, the taps macro at the north edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Each SRAM sits in a wrapper instance at the top level
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 901 "SRAM [$inst getName] is not the u_macro of a top-level wrapper"
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != 12} {
  utl::error FLW 902 "expected 12 SRAMs, found [dict size $macros]: [dict keys $macros]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Spine width. Each spine carries about 410 vertical wires along its length
# (128 write data, 2 x 128 read data, address and control) on M3, M5 and M7,
# 64 tracks per um together. At half of them usable that is 12.8 um, and its
# write and read registers (about 700 cells, 300 um2 at 60% over 168 um) add
# 3 um more. With the 1.08 um row halo on both sides this gives 19.44 um.
set spine 19.44

# The columns abut the south and north core edges, so that no row shorter
# than a tap pitch is left above or below them. The gap between the bottom
# and top macros holds the capture register and the range FFT pins.
lassign [macro_size [dict get $macros u_profile_a0]] column_width column_height
set column_x [dict create \
  a $core_x0 \
  b [expr {$core_x0 + $column_width + $spine}] \
  c [expr {$core_x0 + 2 * $column_width + $spine}] \
  d [expr {$core_x0 + 3 * $column_width + 2 * $spine}]]
set column_orient [dict create a MY b R0 c MY d R0]
foreach column {a b c d} {
  set x [dict get $column_x $column]
  set orient [dict get $column_orient $column]
  place_macro -macro_name [[dict get $macros u_profile_${column}0] getName] \
    -location [list $x $core_y0] -orientation $orient
  place_macro -macro_name [[dict get $macros u_profile_${column}1] getName] \
    -location [list $x [expr {$core_y1 - $column_height}]] -orientation $orient
}

# East column: power sums on the south edge, cross sums above it, the
# matrix in the north-east corner. Pins face west to the accumulator. The
# cross sums sit 2.16 um above the power sums: abutted, the M4 wire to the
# lowest cross sums pin (48 nm above its edge) broke the spacing rule against
# the power sums' edge in the first routed pass. The row halos close the gap
# to cells, so it holds only wires.
lassign [macro_size [dict get $macros u_cross_sums]] cross_width cross_height
lassign [macro_size [dict get $macros u_power_sums]] power_width power_height
lassign [macro_size [dict get $macros u_matrix]] matrix_width matrix_height
place_macro -macro_name [[dict get $macros u_power_sums] getName] \
  -location [list [expr {$core_x1 - $power_width}] $core_y0] -orientation R0
place_macro -macro_name [[dict get $macros u_cross_sums] getName] \
  -location [list [expr {$core_x1 - $cross_width}] [expr {$core_y0 + $power_height + 2.16}]] -orientation R0
set matrix_x [expr {$core_x1 - $matrix_width}]
place_macro -macro_name [[dict get $macros u_matrix] getName] \
  -location [list $matrix_x [expr {$core_y1 - $matrix_height}]] -orientation R0

# Taps macro on the north edge, 10.8 um west of the matrix. The channel between
# them carries the wiring of the matrix pins, so the placer keeps logic out of
# it (soft: repair buffers may still go there).
lassign [macro_size [dict get $macros u_taps]] taps_width taps_height
set taps_x1 [expr {$matrix_x - 10.8}]
place_macro -macro_name [[dict get $macros u_taps] getName] \
  -location [list [expr {$taps_x1 - $taps_width}] [expr {$core_y1 - $taps_height}]] -orientation R0
create_blockage -region [list $taps_x1 [expr {$core_y1 - $taps_height}] $matrix_x $core_y1] -soft

dict for {wrapper inst} $macros {
  $inst setPlacementStatus FIRM
}
