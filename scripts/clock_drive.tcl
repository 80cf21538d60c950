# Worst slack of paths inside the block against the driver on clk, one corner a session
# openroad -exit scripts/clock_drive.tcl with IQME_ODB, IQME_SPEF, IQME_SDC, IQME_LIBS,
# IQME_DELAY (min or max) and IQME_OUT (a table)

proc fail {message} {
  puts stderr "clock_drive: FAIL $message"
  exit 1
}

foreach name {IQME_ODB IQME_SPEF IQME_SDC IQME_LIBS IQME_DELAY IQME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set delay $::env(IQME_DELAY)
if {$delay ni {min max}} {
  fail "IQME_DELAY is $delay, not min or max"
}
foreach file [list $::env(IQME_ODB) $::env(IQME_SPEF) $::env(IQME_SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Design, constraints, then parasitics, as sign-off reads them
foreach library $::env(IQME_LIBS) {
  read_liberty $library
}
read_db $::env(IQME_ODB)
set ::clock_tree_built 1
read_sdc $::env(IQME_SDC)
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(IQME_SPEF)

# Worst path between two points inside the block. Paths from or to a port
# belong to the port budgets and are left out.
proc worst_inside {delay} {
  set worst ""
  set count 0
  foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [[get_property $path startpoint] is_top_level_port]
    set end [[get_property $path endpoint] is_top_level_port]
    incr count
    if {$start || $end} {
      continue
    }
    set worst [list [$path slack] [get_full_name [get_property $path endpoint]]]
    break
  }
  if {$count == 0} {
    fail "no $delay paths"
  }
  if {$worst eq ""} {
    fail "the $count worst $delay paths all start or end at a port"
  }
  return $worst
}

# Sign-off's driver first, then weaker, stronger and slower clock edges
set drivers {
  {BUFx4_ASAP7_75t_R 0}
  {BUFx2_ASAP7_75t_R 0}
  {BUFx12f_ASAP7_75t_R 0}
  {BUFx4_ASAP7_75t_R 100}
  {BUFx2_ASAP7_75t_R 100}
  {HB1xp67_ASAP7_75t_R 100}
}
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  fail "no clk sinks"
}
set out [open $::env(IQME_OUT) w]
puts $out "driver\tinput_transition_ps\tclk_slew_ps\tearliest_sink_ps\tlatest_sink_ps\tworst_${delay}_slack_ps\tendpoint"
foreach driver $drivers {
  lassign $driver cell transition
  set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $transition -input_transition_fall $transition [get_ports clk]
  set slew [get_property [get_pins -of_objects [get_nets clk] -filter "direction == input"] slew_max]
  lassign [worst_inside $delay] slack endpoint
  set earliest [get_property [lindex $sinks 0] arrival_min_rise]
  set latest [get_property [lindex $sinks 0] arrival_max_rise]
  foreach sink $sinks {
    set earliest [expr {min($earliest, [get_property $sink arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
  }
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.2f\t%s" $cell $transition [lindex $slew 0] $earliest $latest [expr {$slack * 1e12}] $endpoint]
}
close $out
