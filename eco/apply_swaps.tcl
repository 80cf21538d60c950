# Functional ECO 1, last step: the swaps of eco/cross_width_finish.tcl on the filled database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fix_fill.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(IQME_FIX_SDC)

set list [open $::env(RESULTS_DIR)/6_0_fix_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master
  set cell [get_lib_cells -quiet */$master]
  if {[get_cells -quiet $name] eq "" || $cell eq ""} {
    utl::error FLW 953 "eco: cannot swap $name to $master"
  }
  replace_cell [get_cells $name] [lindex $cell 0]
  incr count
}
close $list
puts "eco: $count cells swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: after the repair"
