# Netlist and chain table for the scan shift simulation
# Usage: IQME_ODB=<stitched .odb> IQME_SCAN_WORK=<folder> openroad -exit -no_init tests/scan/netlist.tcl

foreach name {IQME_ODB IQME_SCAN_WORK} {
  if {![info exists ::env($name)]} {
    puts "SCAN FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(IQME_ODB)] || [catch {read_db $::env(IQME_ODB)} message]} {
  puts "SCAN FAIL: cannot read $::env(IQME_ODB)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SCAN FAIL: $::env(IQME_ODB) holds no design"
  exit 1
}
set work $::env(IQME_SCAN_WORK)

# Chain plan: 15 chains on clk, the last on ring_clk
set chains 16
set chain_clock [lrepeat 15 clk]
lappend chain_clock ring_clk

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc repeating {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports behind a net, through buffers and inverters,
# as {kind object inversions}
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm $inversions]
    } elseif {[repeating $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [inverting $inst]}]]
        }
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set lengths {}
set inverts {}
set errors {}
set on_chain [dict create]
for {set index 0} {$index < $chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend errors "chain $index has no connected scan_in or scan_out port"
    lappend lengths 0
    lappend inverts 0
    continue
  }
  set net [$scan_in getNet]
  set inversions 0
  set length 0
  while 1 {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      lappend errors "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind load inversions
    if {$kind eq "port"} {
      if {$load ne $scan_out} {
        lappend errors "chain $index ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend errors "chain $index reaches SI of [$inst getName], a [[$inst getMaster] getName]"
      break
    }
    if {[dict exists $on_chain $inst]} {
      lappend errors "chain $index meets [$inst getName] twice"
      break
    }
    dict set on_chain $inst $index
    incr length
    # SDFH has only QN
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend errors "chain $index stops at [$inst getName], whose QN is open"
      break
    }
  }
  if {$length == 0} {
    lappend errors "chain $index holds no flop"
  }
  lappend lengths $length
  lappend inverts [expr {$inversions % 2}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  lappend errors "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops lie on no chain"
}

set table [open $work/chains.txt w]
puts $table [format "%-6s %-9s %7s %s" chain clock flops output]
for {set index 0} {$index < $chains} {incr index} {
  puts $table [format "%-6d %-9s %7d %s" $index [lindex $chain_clock $index] [lindex $lengths $index] \
    [expr {[lindex $inverts $index] ? "inverted" : "true"}]]
}
close $table

if {[llength $errors]} {
  foreach error $errors {
    puts "SCAN FAIL: $error"
  }
  exit 1
}

# Chain parameters for the testbench
set include [open $work/chains.svh w]
puts $include "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[16\] = '{[join $inverts {, }]};"
close $include

# Netlist without the physical-only cells
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    lappend physical $name
  } else {
    lappend masters $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $work/iqme_scan.v

set list [open $work/masters.txt w]
puts $list [join [lsort -unique $masters] "\n"]
close $list

puts "Traced $scan_flops scan flops on $chains chains, netlist in $work/iqme_scan.v"
