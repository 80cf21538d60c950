# Instances of a database with master, place and orientation, and each signal net's wire length

read_db $::env(IQME_ODB)
set block [ord::get_db_block]
set out [open $::env(IQME_DUMP) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# A reroute changes a net's wire length or its count of wire opcodes
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out [list net [$net getName] 0 0]
  } else {
    puts $out [list net [$net getName] [$wire length] [$wire count]]
  }
}
close $out
puts "dump_instances: wrote $::env(IQME_DUMP)"
