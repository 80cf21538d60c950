# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's figure, which is about 2.7 times the resistance
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock gates
# ICGx1 takes 150 ps and leaves 310 ps of slew at the 25 fF clock pin of an
# SRAM, so every gate in front of a macro is sized up.
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match ICG* [get_property $gate ref_name]]} {
      utl::error FLW 933 "the clock of [$inst getName] does not come from a clock gate"
    }
    replace_cell $gate ICGx8DC_ASAP7_75t_L
    incr sram_gates
  }
}
if {$sram_gates != 12} {
  utl::error FLW 934 "$sram_gates SRAM clock gates, expected 12"
}

# West and east halves of clk
# The profile columns with their spines form the west half, the datapath
# east of them the east half. Each gets its own tree, so that neither
# detours through the middle of the other.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set split_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_profile_* [$inst getName]]} {
    set split_x [expr {max($split_x, [[$inst getBBox] xMax])}]
  }
}
set clock [$block findNet clk]
set halves [dict create west [clock_net clk_west] east [clock_net clk_east]]
set east_box [list 1e12 1e12 -1e12 -1e12]
foreach iterm [$clock getITerms] {
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  if {$x < $split_x} {
    $iterm connect [dict get $halves west]
    continue
  }
  $iterm connect [dict get $halves east]
  lassign $east_box x0 y0 x1 y1
  set east_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $east_box x0 y0 x1 y1
set east_x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]

# Trunk
# From the south-west pin the clock runs up spine A and across to spine B,
# where the west half taps off in the gap between the bottom and top
# profile macros. The east tap stands in that gap halfway to the centre of
# the east sinks. The buffers sit in channels, so legalization moves them
# little.
proc clock_buffer {name input output x y} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

lassign [macro_box u_profile_a0.u_macro] - a0_y0 a0_x1 a0_y1
lassign [macro_box u_profile_a1.u_macro] - a1_y0 - -
lassign [macro_box u_profile_c0.u_macro] - - c0_x1 -
lassign [macro_box u_profile_d0.u_macro] d0_x0 - - -
set spine_b [expr {($c0_x1 + $d0_x0) / 2}]
set gap [expr {($a0_y1 + $a1_y0) / 2}]

set trunk [clock_net clk_trunk]
set trunk_tap [clock_net clk_trunk_tap]
clock_buffer clk_trunk_pin $clock $trunk $a0_x1 $a0_y0
clock_buffer clk_trunk_middle $trunk $trunk_tap $spine_b [expr {($a0_y0 + $gap) / 2}]
clock_buffer clk_trunk_west $trunk_tap [dict get $halves west] $spine_b $gap
clock_buffer clk_trunk_east $trunk_tap [dict get $halves east] [expr {($spine_b + $east_x) / 2}] $gap

# The tree builder moves the driver of each net that it is given to the root
# of that net's tree, which would leave the end of the trunk unbuffered. The
# trunk is legalized now and held FIRM until the tree is built.
detailed_placement
foreach name {clk_trunk_pin clk_trunk_middle clk_trunk_west clk_trunk_east} {
  [$block findInst $name] setPlacementStatus FIRM
}
