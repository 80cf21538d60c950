# Functional ECOs on a routed database, after eco/route_nets.py: fill, then
# the threshold-voltage swaps that setup needs, found on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fix_route.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(IQME_FIX_SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
  utl::error FLW 952 "eco: $message"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction orders the wires, which rewrites their encoding and lost two
# segments on the way to GDS, so the database is written before it and the
# swaps are applied in a session of their own (eco/apply_swaps.tcl)
write_db $::env(RESULTS_DIR)/6_0_fix_fill.odb

# Extracted parasitics of the patched wires, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_fix.spef
}

puts "eco: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Setup below the margin: threshold-voltage swaps as in revision B's round 1,
# which keep every footprint and wire
set setup_margin 5e-12
set hold_margin 5e-12

proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  }
  return ""
}

proc path_stages {path} {
  set stages {}
  set last_inst ""
  set last_arrival 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && $inst eq $last_inst} {
      set name [get_full_name $inst]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![regexp {^ICG} $master] && ![string match clk* $name]} {
        lappend stages [list $name [expr {$arrival - $last_arrival}]]
      }
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

set swaps {}
set refused [dict create]
while {[sta::worst_slack_cmd max] < $setup_margin} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set endpoint_slack [get_property $path slack]
  set done 0
  foreach stage [path_stages $path] {
    set name [lindex $stage 0]
    if {[dict exists $refused $name]} {
      continue
    }
    set inst [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set twin [faster $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst $twin
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
    if {$after <= $endpoint_slack || [sta::worst_slack_cmd min] < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set refused $name 1
      continue
    }
    lappend swaps [list $name $master -> [get_property $twin name] "(path to $endpoint)"]
    set done 1
    break
  }
  if {!$done} {
    fail "no cell left to swap on the setup path to $endpoint"
  }
}
puts "eco: [llength $swaps] cells swapped"
foreach swap $swaps {
  puts "eco: $swap"
}

puts "eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set list [open $::env(RESULTS_DIR)/6_0_fix_swaps.txt w]
foreach swap $swaps {
  puts $list [list [lindex $swap 0] [lindex $swap 3]]
}
close $list
