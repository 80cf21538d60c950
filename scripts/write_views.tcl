# Timing models of one corner, and the abstract

foreach name {IQME_ODB IQME_SPEF IQME_SDC IQME_WIRES_SDF IQME_SDF IQME_LIBS IQME_CORNER IQME_LIB IQME_EARLY_LIB IQME_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views: $name is not set"
    exit 1
  }
}
set corner $::env(IQME_CORNER)
set work $::env(IQME_WORK)

proc fail {message} {
  puts "write_views: FAIL $message"
  exit 1
}

proc read_text {path} {
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

proc write_text {path text} {
  set output [open $path w]
  puts -nonewline $output $text
  close $output
}

# Only this corner's Liberty is loaded. With both corners in one session the
# fast model took the slow clock-to-output, which hides hold misses at the top.
suppress_message STA 1212
foreach library $::env(IQME_LIBS) {
  read_liberty $library
}
read_db $::env(IQME_ODB)

# The SDC has no set_driving_cell, because write_timing_model adds the clock
# port's driver to every arc (about 25 ps). A warning while the SDC and SPEF
# are read means that they belong to another database.
utl::teeStringBegin
read_sdc $::env(IQME_SDC)
read_spef $::env(IQME_SPEF)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
    fail $line
  }
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Derates of the SDC, as write_sdc gives them: one pair on every cell and
# net, and a wider pair on the SRAM masters
set sdc [read_text $::env(IQME_SDC)]
if {![regexp -line {^set_timing_derate -early (\S+)$} $sdc -> early]
    || ![regexp -line {^set_timing_derate -late (\S+)$} $sdc -> late]} {
  fail "$::env(IQME_SDC) has no derate on every cell and net"
}
set macros {}
foreach {line side value master} [regexp -all -inline -line \
    {^set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $sdc] {
  dict set macros $master $side $value
}
set macro_early [lsort -unique [lmap master [dict keys $macros] {dict get $macros $master early}]]
set macro_late [lsort -unique [lmap master [dict keys $macros] {dict get $macros $master late}]]
if {[llength $macro_early] != 1 || [llength $macro_late] != 1} {
  fail "the SRAM derates in $::env(IQME_SDC) differ between masters"
}
puts "write_views: derates $early and $late, on [join [dict keys $macros] {, }] $macro_early and $macro_late"

# write_timing_model leaves set_timing_derate out of its search, so the
# derates go into the delays themselves. Each arc of the flat delays is
# scaled as sign-off scales it. The first SDF gives early delays to min paths
# and late ones to max paths. The second gives the early min delays to both,
# because the model takes its clock-to-output from max paths alone.
set awk_script [file join [file dirname [info script]] derate_sdf.awk]
proc derated_sdf {path low high macro_low macro_high min_only} {
  exec awk -v early=$low -v late=$high -v macro_early=$macro_low -v macro_late=$macro_high \
    -v min_only=$min_only -v macros=[dict keys $::macros] -f $::awk_script \
    $::env(IQME_WIRES_SDF) $::env(IQME_SDF) > $path
}
derated_sdf $work/ocv_$corner.sdf $early $late $macro_early $macro_late 0
derated_sdf $work/early_$corner.sdf $early $early $macro_early $macro_early 1
unset_timing_derate

# Every cell and wire arc must be annotated, or its delay stays underated
proc annotate {path} {
  read_sdf -unescaped_dividers $path
  utl::teeStringBegin
  report_annotated_delay -cell -net
  set report [utl::teeStringEnd]
  set kinds 0
  foreach line [split $report \n] {
    if {[regexp {^(cell arcs|internal net arcs|net arcs \S+ primary \S+)\s+(\d+)\s+(\d+)\s+(\d+)$} $line -> kind total annotated missing]} {
      incr kinds
      if {$missing > 0} {
        fail "$missing of $total $kind not annotated from $path"
      }
    }
  }
  if {$kinds < 2} {
    fail "no annotation report for $path"
  }
}

# The model must be written before anything else times the design. After a
# report in the same session its clock-to-output arcs came out up to 48 ps
# longer, because the parasitics stayed reduced with the output loads that
# write_timing_model takes off.
annotate $work/ocv_$corner.sdf
write_timing_model -library_name iqme_$corner -cell_name iqme $work/ocv_$corner.lib
annotate $work/early_$corner.sdf
write_timing_model -library_name iqme_${corner}_early -cell_name iqme $work/early_$corner.lib

# The early library is the first model with the clock-to-output and
# input-to-output arcs of the second, so that min paths take early delays
# there and the hold checks keep their late clock.
proc timing_groups {text} {
  set groups {}
  set pin ""
  set depth 0
  foreach line [split $text \n] {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set body [join $group \n]
      set related ""
      regexp {related_pin : "([^"]+)"} $body -> related
      regexp {timing_type : (\w+)} $body -> type
      dict lappend groups [list $pin $related $type] $body
    }
  }
  return $groups
}

# Output delay tables. A parent times an output at the model pin's own
# capacitance (the wire inside the block) plus its load, and
# write_timing_model makes the table give the model's arrival at the pin's
# capacitance alone. That arrival is the flat one with the sign-off load
# already on the port, so each table is moved up by that load, and gives the
# flat arrival again when the parent adds the same load.
proc shifted_table {line index_line shift} {
  regexp {index_1\("([^"]+)"\)} $index_line -> index_text
  regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values_text tail
  set index [lmap value [split $index_text ,] {string trim $value}]
  set values [lmap value [split $values_text ,] {string trim $value}]
  set count [llength $index]
  set shifted {}
  foreach load $index {
    set at [expr {$load + $shift}]
    set segment 0
    while {$segment < $count - 2 && $at > [lindex $index [expr {$segment + 1}]]} {
      incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    lappend shifted [format %.5f [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]]
  }
  return "$head[join $shifted ,]$tail"
}

set signoff_loads {}
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
  dict set signoff_loads $port $load
}

proc finish_model {source path library_name {replacements {}}} {
  set lines {}
  set pin ""
  set shift 0
  set index_line ""
  set group {}
  set depth 0
  foreach line [split [read_text $source] \n] {
    if {$depth == 0} {
      if {[regexp {^library \(} $line]} {
        set line "library ($library_name) \{"
      }
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set shift 0
        if {[dict exists $::signoff_loads $pin]} {
          set shift [expr {-[dict get $::signoff_loads $pin]}]
        }
      }
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
      }
      lappend lines $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set body [join $group \n]
    set related ""
    regexp {related_pin : "([^"]+)"} $body -> related
    regexp {timing_type : (\w+)} $body -> type
    set key [list $pin $related $type]
    if {[dict exists $replacements $key]} {
      set body [lindex [dict get $replacements $key] 0]
      dict set replacements $key [lrange [dict get $replacements $key] 1 end]
    }
    foreach body_line [split $body \n] {
      if {[string match {*index_1(*} $body_line]} {
        set index_line $body_line
      } elseif {[string match {*values(*} $body_line] && $index_line ne "" && $shift != 0} {
        set body_line [shifted_table $body_line $index_line $shift]
      }
      if {[string match {*\}*} $body_line]} {
        set index_line ""
      }
      lappend lines $body_line
    }
  }
  write_text $path [join $lines \n]
}

set early_groups {}
dict for {key bodies} [timing_groups [read_text $work/early_$corner.lib]] {
  if {[lindex $key 2] in {rising_edge falling_edge combinational}} {
    dict set early_groups $key $bodies
  }
}
if {![dict size $early_groups]} {
  fail "no clock-to-output arcs in $work/early_$corner.lib"
}
finish_model $work/ocv_$corner.lib $::env(IQME_LIB) iqme_$corner
finish_model $work/ocv_$corner.lib $::env(IQME_EARLY_LIB) iqme_${corner}_early $early_groups
puts "write_views: wrote $::env(IQME_LIB) and $::env(IQME_EARLY_LIB)"

if {[info exists ::env(IQME_LEF)] && $::env(IQME_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(IQME_LEF)
  puts "write_views: wrote $::env(IQME_LEF)"
}
