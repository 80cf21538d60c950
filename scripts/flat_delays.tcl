# Cell and wire delays of the final database at one corner, as sign-off sees them

foreach name {IQME_ODB IQME_SPEF IQME_SDC IQME_DRIVERS IQME_LIBS IQME_WIRES_SDF IQME_SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_delays: $name is not set"
    exit 1
  }
}

proc check_messages {messages} {
  foreach line [split $messages \n] {
    if {[string match {\[WARNING*} $line] || [string match {\[ERROR*} $line]} {
      puts "flat_delays: FAIL $line"
      exit 1
    }
  }
}

suppress_message STA 1212
foreach library $::env(IQME_LIBS) {
  read_liberty $library
}
read_db $::env(IQME_ODB)

utl::teeStringBegin
read_sdc $::env(IQME_SDC)
read_spef $::env(IQME_SPEF)
check_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]

# Without driving cells first, for the wires from the input ports
write_sdf -digits 4 -no_timestamp -no_version $::env(IQME_WIRES_SDF)

# Then with them, so that the slews behind the ports are those of sign-off
utl::teeStringBegin
read_sdc $::env(IQME_DRIVERS)
check_messages [utl::teeStringEnd]
write_sdf -digits 4 -no_timestamp -no_version $::env(IQME_SDF)
puts "flat_delays: wrote $::env(IQME_WIRES_SDF) and $::env(IQME_SDF)"
