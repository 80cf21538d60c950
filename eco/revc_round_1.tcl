# Revision C, round 1: threshold-voltage swaps for setup at 0.909 ns
#
# Each cell keeps its footprint and pins (RVT to LVT, LVT to SLVT), so no
# wire changes. The worst setup path at SS gives up the cell with the longest
# stage delay that has a faster twin, until every path has the margin. A swap
# that does not help its path, or takes hold at FF below its margin, is undone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(IQME_CONSTRAINTS)/iqme_c_flow.sdc
set_propagated_clock [all_clocks]

set setup_margin 5e-12
set hold_margin 5e-12

puts "eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Faster twin of a master, or nothing
proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  }
  return ""
}

# Data path cells of a path with their stage delays, longest first. Clock
# gates and clock buffers are left alone, since the tree is frozen.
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
    set before [sta::worst_slack_cmd max]
    replace_cell $inst $twin
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
    if {$after <= $endpoint_slack || [sta::worst_slack_cmd min] < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set refused $name 1
      continue
    }
    lappend swaps [format "%s %s -> %s (path to %s, worst setup %.1f -> %.1f ps)" $name $master \
      [get_property $twin name] $endpoint [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {[llength $swaps] % 100 == 0} {
      puts "eco: [llength $swaps] swaps, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    }
    set done 1
    break
  }
  if {!$done} {
    foreach swap $swaps {
      puts "eco: $swap"
    }
    report_checks -path_delay max -corner slow -to $endpoint -format full_clock_expanded -digits 1
    utl::error FLW 941 "no cell left to swap on the setup path to $endpoint"
  }
}

puts "eco: [llength $swaps] swaps"
foreach swap $swaps {
  puts "eco: $swap"
}

puts "eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
