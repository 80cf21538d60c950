# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's figure, which is about 2.7 times the resistance
set_wire_rc -clock -layer M5
# Port budgets count from the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(IQME_SDC)
estimate_parasitics -placement

foreach name {clk_trunk_pin clk_trunk_middle clk_trunk_west clk_trunk_east} {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# SRAM clock gates
# The tree builder hangs each gate on a leaf like a register, so an SRAM clock
# arrives a gate delay after the registers beside it. Every gate whose SRAM
# clock is later than the latest register moves one level up its branch,
# together with any gate on the same net, which the move would slow. This
# repeats with fresh parasitics while the insertion delay falls. A round
# that makes it worse is undone, because a long branch to a gate slows every
# register below the net that it joins. Leaf buffers left without loads are
# removed at the end.
proc driver_pin {net} {
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc input_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

proc latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc move_clock_pin {gate net} {
  set clock_iterm [[sta::sta_to_db_inst $gate] findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect [sta::sta_to_db_net $net]
}

set sram_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set sram_pin [get_pins -of_objects $gated_net -filter "direction == input"]
  if {[llength $sram_pin] == 1 && [[[sta::sta_to_db_inst [get_cells -of_objects $sram_pin]] getMaster] isBlock]} {
    lappend sram_gates $gate $sram_pin
  }
}

proc insertion_delay {sram_gates} {
  set latest [latest_register]
  foreach {gate sram_pin} $sram_gates {
    set latest [expr {max($latest, [get_property $sram_pin arrival_max_rise])}]
  }
  return $latest
}

set best [insertion_delay $sram_gates]
set left_nets {}
while {1} {
  set latest [latest_register]
  set late_nets {}
  foreach {gate sram_pin} $sram_gates {
    if {[get_property $sram_pin arrival_max_rise] > $latest} {
      lappend late_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]]
    }
  }
  set moves {}
  foreach {gate sram_pin} $sram_gates {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    if {[get_full_name $net] ni $late_nets} {
      continue
    }
    set upper_net [input_net [get_cells -of_objects [driver_pin $net]]]
    if {[string match clk_trunk_* [get_full_name [get_cells -of_objects [driver_pin $upper_net]]]]} {
      continue
    }
    move_clock_pin $gate $upper_net
    lappend moves $gate $net $upper_net
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement
  set delay [insertion_delay $sram_gates]
  if {$delay >= $best} {
    foreach {gate net upper_net} $moves {
      move_clock_pin $gate $net
    }
    estimate_parasitics -placement
    break
  }
  set best $delay
  foreach {gate net upper_net} $moves {
    utl::info FLW 931 "[get_full_name $gate] moved from [get_full_name $net] to [get_full_name $upper_net]"
    lappend left_nets [sta::sta_to_db_net $net]
  }
}

foreach db_net [lsort -unique $left_nets] {
  if {[lsearch [lmap iterm [$db_net getITerms] {$iterm isInputSignal}] 1] < 0} {
    set buffer [[$db_net getFirstOutput] getInst]
    utl::info FLW 932 "removed [$buffer getName], which drove only clock gates"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $db_net
  }
}

# Clock cells
# Every cell that drives a clock net must be LVT (or an SRAM clock gate),
# because the tree was planned with LVT delays.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match *_ASAP7_75t_L [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 935 "clock net [$net getName] is driven by [[$driver getInst] getName], a [[[$driver getInst] getMaster] getName]"
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
