# Pin sides. Positions follow the macro plan in macros.tcl: the range FFT enters
# through the gap between the bottom and top profile macros, and the scan pins
# use the gap between the cross sums and the matrix on the east edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_y0 + $core_y1) / 2}]

proc pin_range {low high} {
  return [format "%.3f-%.3f" $low $high]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clock and reset at the south-west corner, beside the PLL
set_io_pin_constraint -pin_names {clk} -region bottom:[pin_range 0.5 1.5]
set_io_pin_constraint -pin_names {rst_n} -region bottom:[pin_range 2.0 4.0]

# Range FFT, west, centred on mid-height
set fft [concat fft_valid [port_names fft_chain*] [port_names fft_bin*] [port_names fft_data*]]
set_io_pin_constraint -pin_names $fft -region left:[pin_range [expr {$middle - 7.5}] [expr {$middle + 7.5}]] -group -order

# Tap stream, north, above the taps macro
set taps [get_cells -filter "ref_name == fakeram7_64x28" *]
set taps_box [[$block findInst [get_full_name $taps]] getBBox]
set taps_x0 [ord::dbu_to_microns [$taps_box xMin]]
set taps_x1 [ord::dbu_to_microns [$taps_box xMax]]
set tap [concat tap_valid tap_ready [port_names tap_addr*] [port_names tap_data*]]
set_io_pin_constraint -pin_names $tap -region top:[pin_range [expr {$taps_x0 - 10}] [expr {$taps_x1 + 5}]]

# Frame strobe, interrupt and register ring, south, under the accumulator
set south [concat frame_strobe irq ring_clk ring_rst_n ring_in_valid ring_out_valid \
  [port_names ring_in_data*] [port_names ring_out_data*]]
set_io_pin_constraint -pin_names $south -region bottom:[pin_range [expr {$die_x1 * 0.55}] [expr {$die_x1 * 0.80}]]

# Scan, east, between the cross sums and the matrix
set cross_sums [get_cells -filter "ref_name == fakeram_256x128" u_cross_sums*]
set cross_box [[$block findInst [get_full_name $cross_sums]] getBBox]
set cross_top [ord::dbu_to_microns [$cross_box yMax]]
set scan [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $scan -region right:[pin_range [expr {$cross_top + 2}] [expr {$cross_top + 12}]]
