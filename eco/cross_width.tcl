# Functional ECO 1 on a routed database: the imaginary cross part at its positive limit
#
# The patch (eco/cross_width_fix.sv, mapped to cells by make) corrects bits
# 26 to 24 of both subband sums of the imaginary part and clears the upper
# bits of the delta register's load at +2^26. It adds no register. New cells
# go into free sites next to the pins that they serve, with every other cell
# locked, and only nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(IQME_FIX_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "eco: before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  utl::error FLW 951 "eco: $message"
}

# Flops by register name: synthesis appends the flop kind ($_DFF_P_,
# $_DFFE_PP_), and the database escapes the brackets
set ::flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set ::flops [string map {\\ ""} $register] $inst
  }
}

proc pin_net {register pin} {
  if {![dict exists $::flops $register]} {
    fail "no flop for $register"
  }
  set iterm [[dict get $::flops $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$register/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  return $net
}

# A port's nets, bit 0 first: QN or D of register[first] to register[last]
proc register_nets {register pin first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend nets [pin_net "$register\[$bit\]" $pin]
  }
  return $nets
}

# Cells as they were, for routing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Inputs of the patch
set ::ports [dict create]
for {set lane 0} {$lane < 3} {incr lane} {
  dict set ::ports lane${lane}_n [register_nets "u_lane\[$lane\].cross_im" QN 0 23]
}
dict set ::ports offset_n [register_nets u_accumulator.result_index QN 0 2]
dict set ::ports open_n [register_nets u_accumulator.open_im QN 0 26]
dict set ::ports tree_n [register_nets u_accumulator.tree_a_im QN 0 26]
dict set ::ports start_n [list [pin_net u_accumulator.tree_start QN]]
dict set ::ports valid_n [list [pin_net u_accumulator.tree_valid QN]]
dict set ::ports close_n [list [pin_net u_accumulator.tree_close QN]]

# Flop inputs that the patch takes over: the old net feeds the patch, and a
# new net from the patch feeds the flop
proc take_over {register first last input output} {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set name "$register\[$bit\]"
    set d [[dict get $::flops $name] findITerm D]
    dict lappend ::ports $input [pin_net $name D]
    $d disconnect
    set net [new_net "eco_[string map {. _} $register]_next_$bit"]
    $d connect $net
    dict lappend ::ports $output $net
  }
}
take_over u_accumulator.tree_a_im 24 26 sum_a fixed_a
take_over u_accumulator.tree_b_im 24 26 sum_b fixed_b
take_over u_accumulator.delta_im 27 39 delta_next delta_fixed

# Patch cells from the mapped netlist. Yosys numbers the bits of each port
# from bit 0, which is lane 0 or bit 24 here.
package require json
set netlist [json::json2dict [read [open $::env(IQME_FIX_NETLIST)]]]
set patch [dict get $netlist modules iqme_cross_width_patch]
set nets [dict create]
dict for {port entry} [dict get $patch ports] {
  if {![dict exists $::ports $port]} {
    fail "patch port $port has no net in the database"
  }
  set bits [dict get $entry bits]
  if {[llength $bits] != [llength [dict get $::ports $port]]} {
    fail "patch port $port has [llength $bits] bits"
  }
  foreach bit $bits net [dict get $::ports $port] {
    dict set nets $bit $net
  }
}

set count 0
set new_insts {}
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    fail "no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "eco_cross_width_$count"]
  incr count
  lappend new_insts $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    # Yosys numbers nets from 2 and writes constants as 0, 1 and x
    if {![string is integer $bit] || $bit < 2} {
      fail "constant $bit on [dict get $cell type]/$pin"
    }
    if {![dict exists $nets $bit]} {
      dict set nets $bit [new_net "eco_cross_width_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
}
puts "eco: $count cells added"

# Start each patch cell at the mean of its placed neighbours' places. Cells
# between patch cells only wait for a pass in which a neighbour is placed.
set waiting $new_insts
while {[llength $waiting]} {
  set still {}
  set placed {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [$owner getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$owner getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
    }
    if {$pins == 0} {
      lappend still $inst
    } else {
      lappend placed [list $inst [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
    }
  }
  if {![llength $placed]} {
    fail "[llength $still] patch cells have no placed neighbour"
  }
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
global_connect

# Legalize the new cells only
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# The patch is mapped with the smallest cells, so its nets of high fanout
# break the slew and load limits. Those nets get buffers and larger drivers
# here, with every older cell and net held, and the new cells are legalized
# again.
set nets_before [dict create]
foreach net [$block getNets] {
  if {[llength [$net getITerms]] && ![string match eco_* [$net getName]]} {
    dict set nets_before [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added with repair"

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# Detailed routing of the touched nets alone is eco/route_nets.py, in a
# session of its own
set names [open $::env(RESULTS_DIR)/6_0_fix_nets.txt w]
dict for {name net} $touched {
  puts $names $name
}
close $names
write_db $::env(RESULTS_DIR)/6_0_fix_place.odb
puts "eco: placed"
