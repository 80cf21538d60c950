# Holds a placed iqme database and the flow settings to the floorplan and scan targets.
# Usage: IQME_ODB=<placed .odb> IQME_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Runs one check; an error inside it counts as a miss
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not be checked: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

foreach name {IQME_ODB IQME_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL setup: $name does not name a readable file"
    exit 1
  }
}
if {[catch {read_db $::env(IQME_ODB)} message]} {
  puts "FAIL setup: cannot read $::env(IQME_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: $::env(IQME_ODB) holds no design"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Flow settings from the configuration
set settings [dict create]
set config [open $::env(IQME_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization: standard cells, taps and macros over the core, 52% +- 2 points
check utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set percent [expr {100.0 * $area / ($core_width * $core_height)}]
  report utilization [expr {abs($percent - 52.0) <= 2.0}] [format "%.1f%% (target 52 +- 2)" $percent]
}

# Outline: 1.2 : 1 with the long side east-west
check aspect_ratio {
  set ratio [expr {$core_width / $core_height}]
  report aspect_ratio [expr {abs($ratio - 1.2) <= 0.01}] \
    [format "core %.2f x %.2f um, %.3f : 1 (target 1.2 +- 0.01, long side east-west)" $core_width $core_height $ratio]
}

# SRAMs by wrapper
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
      dict set macros $wrapper $inst
    } else {
      report macro_names 0 "[$inst getName] is not the u_macro of a top-level wrapper"
    }
  }
}

set expected_macros {
  u_profile_a0 fakeram_256x128 MY  u_profile_a1 fakeram_256x128 MY
  u_profile_b0 fakeram_256x128 R0  u_profile_b1 fakeram_256x128 R0
  u_profile_c0 fakeram_256x128 MY  u_profile_c1 fakeram_256x128 MY
  u_profile_d0 fakeram_256x128 R0  u_profile_d1 fakeram_256x128 R0
  u_cross_sums fakeram_256x128 R0  u_power_sums fakeram_256x64 R0
  u_matrix fakeram7_256x32 R0      u_taps fakeram7_64x28 R0
}

# Flush means within one M5 pitch of the edge, for track alignment
set flush 0.048

check macro_orientation {
  set misses {}
  foreach {wrapper master orient} $expected_macros {
    if {![dict exists $macros $wrapper]} {
      lappend misses "$wrapper missing"
      continue
    }
    set inst [dict get $macros $wrapper]
    if {[[$inst getMaster] getName] ne $master} {
      lappend misses "$wrapper is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne $orient} {
      lappend misses "$wrapper is [$inst getOrient], not $orient"
    }
  }
  if {[dict size $macros] != 12} {
    lappend misses "[dict size $macros] SRAMs, not 12"
  }
  report macro_orientation [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join $misses "; "] : "12 SRAMs, profile columns MY R0 MY R0, east column and taps R0"}]
}

check macro_columns {
  set misses {}
  set box [dict create]
  dict for {wrapper inst} $macros {
    dict set box $wrapper [box_microns [$inst getBBox]]
  }
  # Columns A to D from the west, bottom macro on the south edge, top macro on the north edge
  set previous_x1 $core_x0
  foreach column {a b c d} {
    lassign [dict get $box u_profile_${column}0] x0 y0 x1 y1
    lassign [dict get $box u_profile_${column}1] top_x0 top_y0 top_x1 top_y1
    if {![near $x0 $top_x0 0.001]} {
      lappend misses "column $column is not one column"
    }
    if {![near $y0 $core_y0 $flush] || ![near $top_y1 $core_y1 $flush]} {
      lappend misses "column $column is not flush with the south and north edges"
    }
    if {$x0 < $previous_x1 - 0.001} {
      lappend misses "column $column overlaps the column west of it"
    }
    dict set gap $column [expr {$x0 - $previous_x1}]
    set previous_x1 $x1
  }
  if {![near [dict get $gap a] 0 $flush]} {
    lappend misses "column A is not flush with the west edge"
  }
  if {[dict get $gap b] < 10.0 || [dict get $gap d] < 10.0} {
    lappend misses "a spine is narrower than 10 um"
  }
  if {![near [dict get $gap c] 0 $flush]} {
    lappend misses "columns B and C do not abut"
  }
  # East column: power sums south, cross sums above, matrix in the north-east corner
  lassign [dict get $box u_power_sums] x0 y0 x1 y1
  if {![near $x1 $core_x1 $flush] || ![near $y0 $core_y0 $flush]} {
    lappend misses "power sums not in the south-east corner"
  }
  lassign [dict get $box u_cross_sums] cross_x0 cross_y0 cross_x1 cross_y1
  if {![near $cross_x1 $core_x1 $flush] || $cross_y0 < $y1 - 0.001} {
    lappend misses "cross sums not on the east edge above the power sums"
  } elseif {$cross_y0 < $y1 + 1.08 - 0.001} {
    lappend misses "cross sums [format %.2f [expr {$cross_y0 - $y1}]] um above the power sums, less than 1.08"
  }
  lassign [dict get $box u_matrix] x0 y0 x1 y1
  if {![near $x1 $core_x1 $flush] || ![near $y1 $core_y1 $flush] || $y0 < $cross_y1} {
    lappend misses "matrix not in the north-east corner above the cross sums"
  }
  lassign [dict get $box u_taps] x0 y0 x1 y1
  if {![near $y1 $core_y1 $flush] || $x1 > [lindex [dict get $box u_matrix] 0] - 5.0 || $x0 < [lindex [dict get $box u_profile_d0] 2]} {
    lappend misses "taps macro not on the north edge between column D and the matrix"
  }
  report macro_columns [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join $misses "; "] : [format "spines %.2f and %.2f um, east column flush" [dict get $gap b] [dict get $gap d]]}]
}

check macro_legal {
  set misses {}
  set grid [$tech getManufacturingGrid]
  set boxes {}
  dict for {wrapper inst} $macros {
    set b [$inst getBBox]
    if {[$b xMin] < [[$block getCoreArea] xMin] || [$b yMin] < [[$block getCoreArea] yMin] ||
        [$b xMax] > [[$block getCoreArea] xMax] || [$b yMax] > [[$block getCoreArea] yMax]} {
      lappend misses "$wrapper outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend misses "$wrapper off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "$wrapper is [$inst getPlacementStatus]"
    }
    foreach {other other_box} $boxes {
      if {[$b xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$b xMax] &&
          [$b yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$b yMax]} {
        lappend misses "$wrapper overlaps $other"
      }
    }
    lappend boxes $wrapper [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  report macro_legal [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join $misses "; "] : "inside the core, on the grid, fixed, no overlap"}]
}

# Keep-outs: no row within the halo of a macro, and the matrix channel blocked
check keep_out {
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
  set misses {}
  dict for {wrapper inst} $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
      if {$row_x0 < $x1 + $halo_x - 0.001 && $x0 - $halo_x + 0.001 < $row_x1 &&
          $row_y0 < $y1 + $halo_y - 0.001 && $y0 - $halo_y + 0.001 < $row_y1} {
        lappend misses "row [$row getName] inside the halo of $wrapper"
        break
      }
    }
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 1} {
    lappend misses "no soft blockage in the channel west of the matrix"
  }
  report keep_out [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "rows keep $halo_x x $halo_y um from every SRAM, $soft soft blockage"}]
}

# Pin sides
proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  lassign [box_microns $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  return [list $edge $x $y]
}

check pin_sides {
  set rules {
    {^clk$} south {^rst_n$} south
    {^fft_} west {^tap_} north
    {^frame_strobe$} south {^irq$} south {^ring_} south
    {^scan_} east
  }
  set misses {}
  set middle [expr {($die_y0 + $die_y1) / 2}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend misses "$name not placed"
      continue
    }
    lassign [edge_of $bterm] edge x y
    set wanted ""
    foreach {pattern side} $rules {
      if {[regexp $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      lappend misses "$name has no planned side"
    } elseif {$edge ne $wanted} {
      lappend misses "$name on the $edge edge, not $wanted"
    } elseif {$name eq "clk" && $x - $die_x0 > 3.0} {
      lappend misses "clk [format %.1f [expr {$x - $die_x0}]] um from the south-west corner"
    } elseif {[string match fft_* $name] && abs($y - $middle) > 8.0} {
      lappend misses "$name [format %.1f [expr {$y - $middle}]] um off mid-height"
    }
    incr count
  }
  report pin_sides [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$count signal pins on their planned edges, clk at the south-west corner"}]
}

# Supply: every supply pin of every instance on VDD or VSS, and the block's supply pins on M8/M9
check supply {
  set misses {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      lappend misses "$name has no grid"
    }
  }
  report supply [expr {![llength $misses]}] \
    [expr {[llength $misses] ? "[llength $misses] unconnected, e.g. [join [lrange $misses 0 4] {, }]" : "every supply pin on VDD or VSS, both nets have a grid"}]
}

# Routing layers: signals up to M7, supply pins on M8 and M9
check routing_layers {
  set misses {}
  if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    lappend misses "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
  }
  set top [[$tech findLayer M7] getRoutingLevel]
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          if {[$layer getName] ni {M8 M9}} {
            lappend misses "supply pin [$bterm getName] on [$layer getName]"
          }
          lappend supply_layers [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top} {
          lappend misses "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $supply_layers} {
      lappend misses "no supply pin on $layer"
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    } elseif {[$net getWire] ne "NULL"} {
      $decoder begin [$net getWire]
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $top} {
          lappend misses "[$net getName] wired on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  report routing_layers [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join [lrange [lsort -unique $misses] 0 4] "; "] : "MAX_ROUTING_LAYER M7, signal pins and wires at most M7, supply pins on M8 and M9"}]
}

# Scan chains
# The driver of a net as {port BTERM} or {pin ITERM}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName] has no clock"
  }
  lassign [net_driver $net] kind driver
  if {$kind eq ""} {
    error "no driver on the clock of [[$iterm getInst] getName]"
  }
  if {$kind eq "port"} {
    return [$driver getName]
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [clock_port [$inst findITerm CLK]]
  }
  if {[buffer_like $inst]} {
    return [clock_port [input_iterm $inst]]
  }
  error "clock of [[$iterm getInst] getName] comes from [$inst getName]"
}

proc data_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    return [list $kind $driver]
  }
  set inst [$driver getInst]
  if {[buffer_like $inst]} {
    return [data_source [input_iterm $inst]]
  }
  return [list pin $driver]
}

# The scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

check scan_chains {
  set misses {}
  set flops {}
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend flops $inst
      dict set clock_of $inst [clock_port [$inst findITerm CLK]]
    } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend misses "[$inst getName] ([$master getName]) is not a scan flop"
    }
  }
  set on_chain [dict create]
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index < 15 ? "clk" : "ring_clk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend misses "chain $index has no scan_in or scan_out port"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend misses "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        if {$load ne $scan_out} {
          lappend misses "chain $index ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[dict exists $on_chain $inst]} {
        lappend misses "chain $index meets [$inst getName] twice"
        break
      }
      dict set on_chain $inst $index
      if {[dict get $clock_of $inst] ne $clock} {
        lappend misses "chain $index holds [$inst getName] on [dict get $clock_of $inst]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$last ne ""} {
      lassign [data_source [$last findITerm D]] kind source
      if {($kind eq "port" && [$source getName] in {rst_n ring_rst_n}) ||
          ($kind eq "pin" && [dict exists $clock_of [$source getInst]] &&
           [dict get $clock_of [$source getInst]] ne $clock)} {
        lappend misses "chain $index ends on the synchronizer first stage [$last getName]"
      }
    }
    lappend lengths $length
  }
  if {[dict size $on_chain] != [llength $flops]} {
    lappend misses "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] scan flops on no chain"
  }
  set clk_lengths [lrange $lengths 0 14]
  if {[llength $clk_lengths] == 15} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    if {$spread > 1} {
      lappend misses "clk chains differ by $spread flops (at most 1)"
    }
  }
  report scan_chains [expr {![llength $misses]}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "16 chains, scan_in\[i\] to scan_out\[i\], clk chains of [lsort -unique $clk_lengths] flops, ring_clk chain of [lindex $lengths 15]"}]
}

# Cell mix: SLVT at most 28% of the standard cells
check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set percent [expr {100.0 * $slvt / $cells}]
  report slvt_share [expr {$percent <= 28.0}] [format "%.1f%% of %d cells (at most 28%%)" $percent $cells]
}

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
