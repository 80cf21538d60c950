# Layout picture: macros with their names, and the cell density of a placed
# database or the signal wires of a routed one
# Usage: IQME_ODB=<.odb> IQME_IMAGE=<.png> openroad -gui -no_init scripts/layout_image.tcl

# The GUI stays open after an error, so every failure exits here
if {[catch {
  read_db $::env(IQME_ODB)
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  if {$routed} {
    # Signal wires from M3 up, without the supply grid
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    # Cells are below a pixel at this size, so their density is drawn instead
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_heatmap Placement rebuild
  }

  # About 600 pixels across the die. Without a window the area must be given.
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  save_image -resolution [expr {[lindex $area 2] / 600.0}] -area $area $::env(IQME_IMAGE)
} message]} {
  puts "layout_image: $message"
  exit 1
}
exit
