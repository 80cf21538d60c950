# Power grid: M1/M2 followpins, M5/M6 straps over cells and SRAMs, M8/M9 mesh
# with the block's supply pins. pdngen stacks no via through a layer that holds
# straps of the grid, so sparse M7 straps join M6 to M8.
#
# Drop per rail over the profile columns, 5 W/mm2 at 0.7 V (J = 7.1 uA/um2),
# with the M9 pins fed along their length. A strap of resistance r per um,
# fed every L um and loaded over a band of width w, drops J * w * r * L^2 / 8.
#   M5, 0.12 um (3.9 ohm/um), band 5.4, fed by M6 every 5.4:      0.6 mV
#   M6, 0.288 um (1.3 ohm/um), band 5.4, fed by M7 every 21.6:    3.0 mV
#   M7, 0.544 um (0.74 ohm/um), band 21.6, fed by M8 every 10.8:  1.7 mV
#   M8, 1.6 um (0.21 ohm/um), band 10.8, fed by M9 every 21.6:    0.9 mV
#   vias, M5 to the SRAM M4 rails and the stack to M9:           about 1.5 mV
# About 8 mV, 1.1% of the supply against 3%. The M6 term sets the M7 pitch.
# Margin is kept for the SRAMs' own Liberty power, which sign-off adds to the
# figures above, and for a feed from fewer points than every M9 pin.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# VDD and VSS straps alternate at half the pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 8.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that the DRC deck accepts for the V6 and V8 arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins are M4 rails across each macro, reached from the M5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
