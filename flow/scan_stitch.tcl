# Scan chains by location: chains 0 to 14 on clk, balanced, chain 15 on ring_clk.
# Each chain starts at scan_in[i] and ends at scan_out[i] on the east edge.
# SDFH has only QN, so the shifted data inverts at every flop.

set block [ord::get_db_block]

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

# Walks back from a clock pin through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind eq ""} {
    utl::error FLW 920 "no driver on the clock of [[$iterm getInst] getName]"
  }
  if {$kind eq "port"} {
    return [$driver getName]
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [clock_port [$inst findITerm CLK]]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return [clock_port [input_iterm $inst]]
  }
  utl::error FLW 921 "clock of [[$iterm getInst] getName] comes from $name [$inst getName]"
}

# The register or port behind a data input, through buffers, as net_driver gives it
proc data_source {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return {}
  }
  lassign [net_driver [$iterm getNet]] kind driver
  if {$kind ne "pin"} {
    return [list $kind $driver]
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return [data_source [input_iterm $inst]]
  }
  return [list pin $driver]
}

# Orders flops into a U: westward along the lower half, back east along the upper
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -increasing -index 1 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Scan flops by clock
set domain [dict create clk {} ring_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain $port]} {
    utl::error FLW 922 "[$inst getName] is clocked from port $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domain $port [list $inst $x $y]
  dict set clock_of $inst $port
}

# A synchronizer's first stage takes its D from the other clock or from an
# asynchronous reset pin. No chain may end there, or its output would reach a
# port without passing the second stage.
proc first_stage {inst clock_of} {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [expr {[$source getName] in {rst_n ring_rst_n}}]
  }
  if {$kind eq ""} {
    return 0
  }
  set driver [$source getInst]
  return [expr {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
}

proc connect_chain {block index flops clock_of} {
  # Move the last flop that is no first stage to the end
  set order [lmap flop $flops {lindex $flop 0}]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $order $last] $clock_of]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 923 "chain $index holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL until here
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [$tie_net getITerms]
    if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $loads 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  return [llength $order]
}

set chains $::env(IQME_SCAN_CHAINS)
set clk_chains [expr {$chains - 1}]

# Chains 0 to 14: equal bands of the clk flops from south to north
set clk_flops [lsort -real -index 2 [dict get $domain clk]]
set total [llength $clk_flops]
set start 0
for {set index 0} {$index < $clk_chains} {incr index} {
  set end [expr {($index + 1) * $total / $clk_chains}]
  set length [connect_chain $block $index [serpentine [lrange $clk_flops $start [expr {$end - 1}]]] $clock_of]
  utl::info FLW 924 "Scan chain $index on clk: $length flops"
  set start $end
}

set index $clk_chains
set length [connect_chain $block $index [serpentine [dict get $domain ring_clk]] $clock_of]
utl::info FLW 924 "Scan chain $index on ring_clk: $length flops"
