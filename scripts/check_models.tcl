# Port slacks of one mode and corner, on the flat database or through the timing model

foreach name {IQME_LIBS IQME_SDC IQME_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_models: $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "check_models: FAIL $message"
  exit 1
}

# Fails on any warning or error that a command prints
proc quiet {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set messages [utl::teeStringEnd]
  set found {}
  foreach line [split $messages \n] {
    if {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
      lappend found $line
    }
  }
  if {$failed} {
    lappend found $message
  }
  if {[llength $found]} {
    fail "[lindex $args 0] [lindex $args end]:\n[join [lrange $found 0 9] \n]"
  }
}

proc read_text {path} {
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

# Worst setup and hold slack of every port that is not a clock source, in ps.
# A port that no constrained path reaches is written as none.
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set output [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
        set value none
      } else {
        set value [format %.3f $slack]
      }
      puts $output "$name $direction $check $value"
    }
  }
  close $output
}

suppress_message STA 1212
foreach library $::env(IQME_LIBS) {
  quiet read_liberty $library
}

# Flat database: the hand-off SDC as it is, then the extraction. Each
# reference pin's clock arrival is written out for the wrapper.
if {[info exists ::env(IQME_ODB)]} {
  foreach name {IQME_SPEF IQME_REFERENCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  read_db $::env(IQME_ODB)
  quiet read_sdc $::env(IQME_SDC)
  quiet read_spef $::env(IQME_SPEF)
  sta::find_requireds

  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read_text $::env(IQME_SDC)]]]
  set output [open $::env(IQME_REFERENCES) w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
          dict lappend arrivals $side [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
      fail "no clock arrives at the reference pin $pin_name"
    }
    puts $output [format "%s %.3f %.3f" $pin_name \
      [tcl::mathfunc::min {*}[dict get $arrivals min]] [tcl::mathfunc::max {*}[dict get $arrivals max]]]
  }
  close $output

  write_port_slacks $::env(IQME_SLACKS)
  puts "check_models: wrote $::env(IQME_SLACKS)"
  exit 0
}

# Model: a wrapper that brings every port of the model cell straight out.
# OpenROAD links the model cell to the abstract, so the LEFs are read too.
foreach name {IQME_MODEL IQME_EARLY_MODEL IQME_LEFS IQME_NETLIST IQME_REFERENCES IQME_WRAPPER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
quiet read_liberty -max $::env(IQME_MODEL)
quiet read_liberty -min $::env(IQME_EARLY_MODEL)
foreach lef $::env(IQME_LEFS) {
  quiet read_lef $lef
}

set names {}
set declarations {}
set connections {}
foreach line [split [read_text $::env(IQME_NETLIST)] \n] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
  }
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
if {![llength $connections]} {
  fail "no ports found in $::env(IQME_NETLIST)"
}
set output [open $::env(IQME_WRAPPER).v w]
puts $output "module iqme_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  iqme u_iqme (\n[join $connections ,\n]\n  );"
puts $output "endmodule"
close $output
quiet read_verilog $::env(IQME_WRAPPER).v
quiet link_design iqme_wrapper

# Hand-off SDC for the wrapper. A port delay counted from a reference pin is
# counted from the clock port instead, with that pin's arrival on the flat
# database added (the late one on max delays, the early one on min delays, as
# the timer takes them). Commands that name other inner pins time paths
# inside the block and are left out.
set arrivals {}
foreach line [split [string trim [read_text $::env(IQME_REFERENCES)]] \n] {
  lassign $line pin_name early late
  dict set arrivals $pin_name [list $early $late]
}
set commands {}
set command ""
foreach line [split [read_text $::env(IQME_SDC)] \n] {
  append command $line \n
  if {[string match {*\\} $line]} {
    continue
  }
  lappend commands $command
  set command ""
}
set kept {}
set dropped 0
set excluded {}
foreach command $commands {
  if {[regexp {^current_design } $command]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} [string trim $command] -> kind value middle pin_name rest]} {
    if {![dict exists $arrivals $pin_name]} {
      fail "no arrival for the reference pin $pin_name"
    }
    lassign [dict get $arrivals $pin_name] early late
    set arrival [expr {[string match {*-max*} $middle] ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    lappend kept "set_${kind}_delay [format %.4f $value] $middle $rest\n"
    continue
  }
  if {[string match {*get_pins*} $command]} {
    incr dropped
    if {[regexp {^set_max_delay .*-from (.*)-to } $command -> from]} {
      lappend excluded {*}[regexp -all -inline {[^\{\}\s]+} [join [regexp -all -inline {get_ports \{[^\}]+\}} $from]]]
    }
    continue
  }
  lappend kept $command
}
set output [open $::env(IQME_WRAPPER).sdc w]
puts -nonewline $output [join $kept ""]

# The models carry sign-off's derates already, so the wrapper's own derates
# must not scale them again.
puts $output "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */iqme\]"
puts $output "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */iqme\]"
close $output
puts "check_models: $dropped commands on inner pins left out of the wrapper SDC"

# A port bounded only by set_max_delay to inner pins (the asynchronous
# resets) has no such bound on the model, and is listed for the comparison.
set excluded [lsort -unique [lsearch -all -inline -not $excluded get_ports]]
set output [open $::env(IQME_WRAPPER).excluded w]
puts $output [join $excluded \n]
close $output
quiet read_sdc $::env(IQME_WRAPPER).sdc
sta::find_requireds

write_port_slacks $::env(IQME_SLACKS)
puts "check_models: wrote $::env(IQME_SLACKS)"
