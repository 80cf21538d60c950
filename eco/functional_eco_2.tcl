# Functional ECO 2 on a routed database: matrix writes through a clk reset,
# and ZERO_CHAINS loaded once per solve
#
# The netlist logic (eco/functional_eco_2_logic.sv, mapped to cells by make)
# drops the reset from the matrix write path and loads eight new flops,
# u_solver.kept_chains, from the working zero-chain bits with solve_done. The
# status crossing then takes the new flops in place of the working bits. Each
# new flop sits next to its working bit and joins a scan chain near it. New
# cells go into free sites with every other cell locked, and only nets whose
# pins changed are routed again.

set ::eco_dir [file dirname [file normalize [info script]]]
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
  utl::error FLW 954 "eco: $message"
}

# Flops by register name: synthesis appends the flop kind ($_DFF_P_,
# $_SDFFE_PN0P_), and the database escapes the brackets
set ::flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set ::flops [string map {\\ ""} $register] $inst
  }
}

proc flop {register} {
  if {![dict exists $::flops $register]} {
    fail "no flop for $register"
  }
  return [dict get $::flops $register]
}

proc pin_net {register pin} {
  set iterm [[flop $register] findITerm $pin]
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

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net and the nets that buffers drive from it, which all carry its value
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend nets {*}[buffered_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Input pins on a net and its buffered copies, buffers left out
proc buffered_sinks {net} {
  set sinks {}
  foreach each [buffered_nets $net] {
    foreach iterm [$each getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Every flop or macro pin that a cell's output reaches through logic
proc reached_pins {inst depth} {
  if {$depth == 0} {
    return [list "too deep"]
  }
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set owner [$iterm getInst]
    if {[[$owner getMaster] isSequential] || [[$owner getMaster] isBlock]} {
      lappend pins "[$owner getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend pins {*}[reached_pins $owner [expr {$depth - 1}]]
    }
  }
  if {[llength [[$output getNet] getBTerms]]} {
    lappend pins "port"
  }
  return [lsort -unique $pins]
}

# Cells and net pins as they were, for routing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# New flops u_solver.kept_chains, each beside its working bit
set kept_nets {}
set new_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set working [flop "u_solver.zero_chains\[$bit\]"]
  set name [string map [list zero_chains kept_chains] [$working getName]]
  set inst [odb::dbInst_create $block [$working getMaster] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  lappend new_flops $inst
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$working findITerm $pin] getNet]
  }
  set net [new_net "eco_kept_chains_$bit"]
  [$inst findITerm QN] connect $net
  lappend kept_nets $net
  lassign [$working getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The status crossing loads ZERO_CHAINS into bits 9 to 2 of its held data. The
# one pin on each working bit's net whose cell leads only to that held bit
# moves to the new flop.
for {set bit 0} {$bit < 8} {incr bit} {
  set held "[[flop "u_registers.u_status_crossing.held_data\[[expr {$bit + 2}]\]"] getName]/D"
  set moved {}
  foreach iterm [buffered_sinks [pin_net "u_solver.zero_chains\[$bit\]" QN]] {
    set owner [$iterm getInst]
    if {[[$owner getMaster] isSequential] || [lsearch -exact $new_flops $owner] >= 0} {
      continue
    }
    if {[reached_pins $owner 4] eq [list $held]} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] != 1} {
    fail "[llength $moved] pins lead from zero_chains\[$bit\] to $held alone"
  }
  set iterm [lindex $moved 0]
  $iterm disconnect
  $iterm connect [lindex $kept_nets $bit]
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to kept_chains\[$bit\]"
}

# Scan chains on clk, each a list of flops from scan_in to scan_out
proc scan_next {net} {
  set next {}
  foreach iterm [buffered_sinks $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  foreach each [buffered_nets $net] {
    foreach bterm [$each getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend next port
      }
    }
  }
  return $next
}

set chains {}
for {set index 0} {$index < 15} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$index\]"
  }
  set chain {}
  set next [scan_next [$port getNet]]
  while {$next ne "port"} {
    if {[llength $next] != 1} {
      fail "scan chain $index forks or stops after [llength $chain] flops"
    }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set next [scan_next [[$inst findITerm QN] getNet]]
  }
  lappend chains $chain
}

# Each new flop joins one of the shortest chains, after the flop of that
# chain nearest to it that does not end the chain, so the chains stay
# balanced within one flop
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [lindex $new_flops $bit]
  lassign [$inst getLocation] x y
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
  set best ""
  for {set index 0} {$index < 15} {incr index} {
    set chain [lindex $chains $index]
    if {[llength $chain] != $shortest} {
      continue
    }
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      lassign [[lindex $chain $position] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $index $position $distance]
      }
    }
  }
  if {$best eq ""} {
    fail "no scan chain for kept_chains\[$bit\]"
  }
  lassign $best index position distance
  set chain [lindex $chains $index]
  set before_flop [lindex $chain $position]
  set next [scan_next [[$before_flop findITerm QN] getNet]]
  if {[llength $next] != 1 || $next eq "port"} {
    fail "[$before_flop getName] feeds [llength $next] scan inputs"
  }
  set si [lindex $next 0]
  set si_net [$si getNet]
  $si disconnect
  $si connect [lindex $kept_nets $bit]
  [$inst findITerm SI] connect $si_net
  lset chains $index [linsert $chain [expr {$position + 1}] $inst]
  puts "eco: kept_chains\[$bit\] joins scan chain $index after [$before_flop getName], [expr {$distance / 1000.0}] um away"
}

# Synchronized reset: the copy of rst whose buffer lies nearest the working bits
lassign [[flop "u_solver.zero_chains\[0\]"] getLocation] center_x center_y
set rst_root [$block findNet rst]
if {$rst_root eq "NULL"} {
  fail "no net rst"
}
set rst_net ""
set best 0
foreach net [buffered_nets $rst_root] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$rst_net eq "" || $distance < $best} {
    set rst_net $net
    set best $distance
  }
}
puts "eco: rst taken from [$rst_net getName], [expr {$best / 1000.0}] um away"

# Inputs of the logic
set ::ports [dict create]
dict set ::ports received_n [list [pin_net u_registers.u_command_crossing.received QN]]
dict set ::ports status_n [list [pin_net "u_registers.u_command_crossing.destination_data\[40\]" QN]]
dict set ::ports state_n [lmap bit {0 1 2} {pin_net "u_frame.state\[$bit\]" QN}]
dict set ::ports write_n [list [pin_net u_registers.matrix_write QN]]
dict set ::ports rst [list $rst_net]
dict set ::ports done_n [list [pin_net u_solver.solve_done QN]]
dict set ::ports zero_n [lmap bit {0 1 2 3 4 5 6 7} {pin_net "u_solver.zero_chains\[$bit\]" QN}]
dict set ::ports kept_n $kept_nets

# Flop inputs that the logic drives. A D net that the logic reads stays on its
# driver; the others lose their last load, and the cells that drove only them
# are removed below.
proc take_over {inst label port {input ""}} {
  set d [$inst findITerm D]
  set old [$d getNet]
  if {$input ne ""} {
    dict lappend ::ports $input $old
  }
  if {$old ne "NULL"} {
    $d disconnect
  }
  set net [new_net "eco_${label}_next"]
  $d connect $net
  dict lappend ::ports $port $net
}
take_over [flop u_registers.matrix_write] matrix_write write_next
take_over [flop u_solver.matrix_ce] matrix_ce ce_fixed ce_next
take_over [flop u_solver.matrix_we] matrix_we we_next
set bit 0
foreach inst $new_flops {
  take_over $inst kept_chains_d_$bit kept_next
  incr bit
}


# Logic cells from the mapped netlist
package require json
set netlist [json::json2dict [read [open $::env(IQME_FIX_NETLIST)]]]
set logic [dict get $netlist modules iqme_functional_eco_2_logic]
set nets [dict create]
dict for {port entry} [dict get $logic ports] {
  if {![dict exists $::ports $port]} {
    fail "logic port $port has no net in the database"
  }
  set bits [dict get $entry bits]
  if {[llength $bits] != [llength [dict get $::ports $port]]} {
    fail "logic port $port has [llength $bits] bits"
  }
  foreach bit $bits net [dict get $::ports $port] {
    dict set nets $bit $net
  }
}

set count 0
set new_insts $new_flops
dict for {name cell} [dict get $logic cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    fail "no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "eco_functional_2_$count"]
  incr count
  lappend new_insts $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    # Yosys numbers nets from 2 and writes constants as 0, 1 and x
    if {![string is integer $bit] || $bit < 2} {
      fail "constant $bit on [dict get $cell type]/$pin"
    }
    if {![dict exists $nets $bit]} {
      dict set nets $bit [new_net "eco_functional_2_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
}
puts "eco: $count logic cells and [llength $new_flops] flops added"

# Old logic that drove only the replaced D inputs
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} {
        continue
      }
    }
    puts "eco: removed [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set dead 1
  }
}
puts "eco: $removed cells removed"

# Start each logic cell at the mean of its placed neighbours' places. Cells
# between logic cells only wait for a pass in which a neighbour is placed.
set waiting [lrange $new_insts [llength $new_flops] end]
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
    fail "[llength $still] logic cells have no placed neighbour"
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

# Slew, load and hold of the new nets, with every older cell and net held
# (do-not-touch), and a hold margin for the routed wires
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $pins_before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design

# The placement estimate of the older nets reads hold 40 ps short on the
# clock tree alone, so the extracted parasitics come back for them, and the
# new nets keep their estimate
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "eco: hold before repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# Hold buffers go on new nets only, but the resizer refuses a buffer whose
# loads are held cells, so the cells are released and their masters checked
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    fail "hold repair resized $name"
  }
}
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
# Nets that gained or lost a pin
foreach net [$block getNets] {
  if {[dict exists $pins_before [$net getName]] &&
      [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
# Held nets whose wires touch the metal of a new cell, which the router
# would not see (eco/cell_overlaps.py, in a session of its own)
set cells [open $::env(RESULTS_DIR)/6_0_fix_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $cells [$inst getName]
  }
}
close $cells
write_db $::env(RESULTS_DIR)/6_0_fix_overlaps.odb
exec openroad -python -exit $::eco_dir/cell_overlaps.py $::env(RESULTS_DIR)/6_0_fix_overlaps.odb \
  $::env(RESULTS_DIR)/6_0_fix_cells.txt $::env(RESULTS_DIR)/6_0_fix_overlaps.txt >@ stdout 2>@ stderr
set overlaps [open $::env(RESULTS_DIR)/6_0_fix_overlaps.txt]
set crossing 0
while {[gets $overlaps name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {![dict exists $touched $name]} {
    dict set touched $name $net
    incr crossing
  }
}
close $overlaps
file delete $::env(RESULTS_DIR)/6_0_fix_overlaps.odb
puts "eco: $crossing held nets touch new cells"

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
# Without their reset the three registers are plain flops in the synthesized
# netlist, and they take its names
foreach register {u_registers.matrix_write u_solver.matrix_ce u_solver.matrix_we} {
  set inst [flop $register]
  set name [regsub {\$_SDFF_PN0_$} [$inst getName] {$_DFF_P_}]
  if {$name eq [$inst getName] || ![$inst rename $name]} {
    fail "cannot rename [$inst getName]"
  }
}

write_db $::env(RESULTS_DIR)/6_0_fix_place.odb
puts "eco: placed"
