# Insertion delay and global skew of clk at the slow corner
# Usage, from the repository root:
#   IQME_ODB=<4_cts.odb or later> [IQME_SPEF=<.spef>] [IQME_LIBS="<slow Liberty files>"] \
#     openroad -exit -no_init scripts/check_clock_tree.tcl

set insertion_limit 350.0
set skew_limit 80.0
set worst_count 5
set clock_name clk

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

if {![info exists ::env(IQME_ODB)] || ![file readable $::env(IQME_ODB)]} {
  fail "IQME_ODB does not name a readable file"
}
if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
  fail "FLOW_HOME does not hold the asap7 platform"
}
if {[catch {read_db $::env(IQME_ODB)} message]} {
  fail "cannot read $::env(IQME_ODB): $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(IQME_ODB) holds no design"
}

# Slow-corner Liberty, as the flow's CORNERS slow set lists it. A calling
# make's flags are dropped so that they do not reach the flow's own make.
if {[info exists ::env(IQME_LIBS)]} {
  set libraries $::env(IQME_LIBS)
} else {
  set config [file normalize flow/config.mk]
  if {[catch {exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$config print-SLOW_LIB_FILES} output]} {
    fail "cannot get SLOW_LIB_FILES from the flow: $output"
  }
  if {![regexp -line {^SLOW_LIB_FILES: (.*)$} $output -> libraries]} {
    fail "no SLOW_LIB_FILES line from the flow"
  }
}
if {![llength $libraries]} {
  fail "no Liberty files"
}
# The kit's SIMPLE libraries repeat a harmless warning for each timing group
# on an output port
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    fail "cannot read Liberty $library"
  }
}

# Parasitics: the SPEF when one is given, else the flow's placement estimate.
# The clock wire setting is taken from the flow's hook that runs before the
# tree, and the hook itself is not sourced because it may change the netlist.
if {[info exists ::env(IQME_SPEF)]} {
  if {![file readable $::env(IQME_SPEF)] || [catch {read_spef $::env(IQME_SPEF)} message]} {
    fail "cannot read SPEF $::env(IQME_SPEF)"
  }
  set parasitics "SPEF $::env(IQME_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set hook [open flow/cts_pre.tcl]
  set clock_rc "platform default"
  foreach line [split [read $hook] "\n"] {
    if {[regexp {^\s*(set_wire_rc\s.*)$} $line -> command]} {
      eval $command
      set clock_rc $command
    }
  }
  close $hook
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as '$clock_rc'"
}

# Functional constraints with the tree built, so clocks are propagated
set ::clock_tree_built 1
if {[catch {read_sdc constraints/iqme_func.sdc} message]} {
  fail "cannot read constraints/iqme_func.sdc: $message"
}
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  fail "the constraints define no clock $clock_name"
}
if {![get_property $clock is_propagated]} {
  fail "$clock_name is not propagated"
}
sta::find_timing 1

# Latest arrival of the rising clk edge at a pin, from the propagated clock only
proc rise_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    if {$clock eq $clock_name && ($latency eq "" || [$path arrival] > $latency)} {
      set latency [$path arrival]
    }
  }
  $paths finish
  return $latency
}

# Sinks: register clock pins and SRAM clock pins. Clock gates pass the clock
# on and are no sinks.
set sram_pins {}
set sram_names [dict create]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      lappend sram_pins $pin
      dict set sram_names [get_full_name $pin] 1
    }
  }
}
set sinks {}
set flop_sinks 0
set sram_sinks 0
set other_clock 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $sram_names [get_full_name $pin]]} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set latency [rise_latency $pin $clock_name]
  if {$latency eq ""} {
    if {![sta::is_clock $pin]} {
      lappend unclocked [get_full_name $pin]
    } else {
      incr other_clock
    }
    continue
  }
  lappend sinks [list [get_full_name $pin] [picoseconds $latency]]
  incr flop_sinks
}

set sram_latencies {}
foreach pin $sram_pins {
  set latency [rise_latency $pin $clock_name]
  if {$latency eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [list [get_full_name $pin] [picoseconds $latency]]
  lappend sram_latencies [picoseconds $latency]
  incr sram_sinks
}

puts "Design:     [[ord::get_db_block] getName] from $::env(IQME_ODB)"
puts "Corner:     slow Liberty ([llength $libraries] files), late arrivals with the constraints' derates"
puts "Parasitics: $parasitics"
puts "Sinks:      $flop_sinks register clock pins and $sram_sinks SRAM clock pins on $clock_name, $other_clock registers on other clocks, $gates clock gates"

if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks see no clock, e.g. [join [lrange $unclocked 0 4] {, }]"
}
if {$flop_sinks == 0} {
  fail "no register is clocked by $clock_name"
}
if {$sram_sinks != 12} {
  fail "$sram_sinks SRAM clock pins on $clock_name, not 12"
}

set sorted [lsort -real -index 1 $sinks]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin latest
set skew [expr {$latest - $earliest}]

puts [format "Latency:    min %.1f ps at %s" $earliest $earliest_pin]
puts [format "            max %.1f ps at %s" $latest $latest_pin]
puts [format "SRAMs:      %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
puts [format "Skew:       %.1f ps" $skew]
puts "Latest sinks:"
foreach sink [lrange [lreverse $sorted] 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}
puts "Earliest sinks:"
foreach sink [lrange $sorted 0 [expr {$worst_count - 1}]] {
  puts [format "  %7.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}

set misses {}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion delay %.1f ps above %.0f" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps above %.0f" $skew $skew_limit]
}
if {[llength $misses]} {
  fail "[join $misses {, }] over [llength $sinks] sinks"
}
puts [format "PASS clock_tree: %d sinks, insertion delay %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)" \
  [llength $sinks] $latest $insertion_limit $skew $skew_limit]
