# Setup slack by path class on a routed database, one corner a session
# openroad -exit -no_init scripts/path_classes.tcl with IQME_ODB, IQME_SPEF,
# IQME_SDC, IQME_LIBS (the slow corner's Liberty) and IQME_OUT (a table)
#
# Every endpoint's worst path is put in one class by its startpoint and
# endpoint. The table gives per class the worst slack, the total negative
# slack, the failing endpoints, and the worst path's start and end. The log
# also gives the fixed part of the accumulator loop: the sums macros'
# clock-to-output and setup with the constraints' derates.

proc fail {message} {
  puts stderr "path_classes: FAIL $message"
  exit 1
}

foreach name {IQME_ODB IQME_SPEF IQME_SDC IQME_LIBS IQME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(IQME_ODB) $::env(IQME_SPEF) $::env(IQME_SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set margin 5e-12
if {[info exists ::env(IQME_MARGIN_PS)]} {
  set margin [expr {$::env(IQME_MARGIN_PS) * 1e-12}]
}

foreach library $::env(IQME_LIBS) {
  read_liberty $library
}
read_db $::env(IQME_ODB)
set ::clock_tree_built 1
read_sdc $::env(IQME_SDC)
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(IQME_SPEF)

# Class of a path by its two ends (full names of pins or ports)
proc class_of {start end start_port end_port} {
  if {$start_port || $end_port} {
    return ports
  }
  if {[regexp {^u_(cross|power)_sums\.u_macro/} $start] || [regexp {^u_(cross|power)_sums\.u_macro/} $end]} {
    return sums_macros
  }
  if {[regexp {^u_accumulator\.} $end]} {
    return accumulator
  }
  if {[regexp {^u_lane\[} $end]} {
    return lanes
  }
  if {[regexp {^u_solver\.} $end] || [regexp {^u_solver\.} $start]} {
    return solver
  }
  if {[regexp {^u_profile_..\.u_macro/} $start] || [regexp {^u_profile_..\.u_macro/} $end]} {
    return profile_macros
  }
  return other
}

set classes {ports sums_macros accumulator lanes solver profile_macros other}
foreach class $classes {
  dict set worst $class ""
  dict set tns $class 0.0
  dict set failing $class 0
  dict set timed $class 0
  dict set below $class 0
}

# find_timing_paths takes its slack bound in the libraries' time unit
set paths [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max [sta::time_sta_ui [expr {$margin + 200e-12}]]]
if {[llength $paths] == 0} {
  fail "no setup paths within 200 ps of the margin"
}
set counted 0
foreach path $paths {
  set slack [$path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set class [class_of $start $end [$start_pin is_top_level_port] [$end_pin is_top_level_port]]
  dict incr timed $class
  incr counted
  if {[dict get $worst $class] eq ""} {
    dict set worst $class [list $slack $start $end]
  }
  if {$slack < 0} {
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
    dict incr failing $class
  }
  if {$slack < $margin} {
    dict incr below $class
  }
}

set out [open $::env(IQME_OUT) w]
puts $out "class\tworst_ps\ttns_ps\tfailing\tbelow_margin\twithin_200ps\tworst_start\tworst_end"
foreach class $classes {
  set entry [dict get $worst $class]
  set below_count [dict get $below $class]
  if {$entry eq ""} {
    puts $out "$class\t-\t0.0\t0\t0\t0\t-\t-"
    continue
  }
  lassign $entry slack start end
  puts $out [format "%s\t%.1f\t%.1f\t%d\t%d\t%d\t%s\t%s" $class [expr {$slack * 1e12}] \
    [expr {[dict get $tns $class] * 1e12}] [dict get $failing $class] $below_count [dict get $timed $class] $start $end]
}
close $out
puts "path_classes: wrote $::env(IQME_OUT) from $counted endpoints within 200 ps of the margin"

puts "path_classes: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"

# Worst path of each class in full
foreach class $classes {
  set entry [dict get $worst $class]
  if {$entry eq ""} {
    continue
  }
  lassign $entry slack start end
  puts "path_classes: worst path of class $class"
  report_checks -path_delay max -to [expr {[catch {get_pins $end} pin] ? [get_ports $end] : $pin}] -format full_clock_expanded -fields {slew cap fanout} -digits 4
}

# The accumulator loop's fixed part: read, add and write back through the same macro
foreach macro {u_cross_sums.u_macro u_power_sums.u_macro} {
  puts "path_classes: $macro clock-to-output and setup"
  report_checks -path_delay max -through [get_pins $macro/rd_out*] -format full_clock_expanded -digits 4
  report_checks -path_delay max -to [get_pins "$macro/wd_in* $macro/addr_in* $macro/we_in $macro/ce_in"] -format full_clock_expanded -digits 4
}
