# Layout picture of a placed database: macros, their names and the cell density
# Usage: IQME_ODB=<.odb> IQME_IMAGE=<.png> openroad -gui -no_init scripts/layout_image.tcl

# The GUI stays open after an error, so every failure exits here
if {[catch {
  read_db $::env(IQME_ODB)

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells are below a pixel at this size, so their density is drawn instead
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild

  # About 600 pixels across the die. Without a window the area must be given.
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  save_image -resolution [expr {[lindex $area 2] / 600.0}] -area $area $::env(IQME_IMAGE)
} message]} {
  puts "layout_image: $message"
  exit 1
}
exit
