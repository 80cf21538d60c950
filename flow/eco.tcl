# Timing ECO on the routed database
#
# The flow repairs hold with parasitics estimated at global routing, and its
# final report reads the extracted parasitics for one corner only. Here both
# corners read the final SPEF, so the fast corner sees the same hold slack
# as sign-off. Each hold path below the margin gets slower cells: an LVT cell
# on it becomes its RVT twin, which has the same footprint and pins, so no
# wire changes and the routing stays as it is. A swap that would cost setup
# slack below zero is undone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Hold margin 5 ps, which covers the 3.3 ps that sign-off found missing on
# the first routed database of this flow
set margin 5e-12

puts "eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Data path cells of a path, the launching register included: no clock
# gates or clock buffers
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_cells -of_objects $pin]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^ICG} $master] || [string match clk* $name]} {
      continue
    }
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

set swaps {}
set tried [dict create]
while {[sta::worst_slack_cmd min] < $margin} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set done 0

  # Try the cells nearest the endpoint first
  foreach name [lreverse [path_cells $path]] {
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst [lindex $twin 0]
    if {[sta::worst_slack_cmd max] < 0} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend swaps "$name $master -> ${base}_ASAP7_75t_R (path to $endpoint, [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps worst hold after)"
    set done 1
    break
  }
  if {!$done} {
    foreach swap $swaps {
      puts "eco: $swap"
    }
    utl::error FLW 940 "no LVT cell left to swap on the hold path to $endpoint"
  }
}

puts "eco: [llength $swaps] cells swapped"
foreach swap $swaps {
  puts "eco: $swap"
}

puts "eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
