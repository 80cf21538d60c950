# iqme ports, crossings and derates, shared by every mode; read after the mode's clocks
source /opt/signoff/sdc.tcl

set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Range FFT, west edge
set fft_inputs [get_ports {fft_valid fft_data[*] fft_chain[*] fft_bin[*]}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $fft_inputs
set_input_delay {*}$at_clk -min 0 $fft_inputs

# Tap stream, north edge
set tap_outputs [get_ports {tap_valid tap_data[*] tap_addr[*]}]
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $tap_outputs
set_output_delay {*}$at_clk -min 0 $tap_outputs
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports tap_ready]
set_input_delay {*}$at_clk -min 0 [get_ports tap_ready]

# Frame strobe and interrupt, south edge
set_input_delay {*}$at_clk -max [expr {0.45 * $clk_period}] [get_ports frame_strobe]
set_input_delay {*}$at_clk -min 0 [get_ports frame_strobe]
set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period}] [get_ports irq]
set_output_delay {*}$at_clk -min 0 [get_ports irq]

# Register ring, south edge
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$at_ring -max 4500 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 4500 $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# Scan, east edge. Chains 0 to 14 hold clk flops and chain 15 the ring_clk flops.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
set_input_delay {*}$at_ring -max [expr {0.40 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_ring -max [expr {0.40 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[15]}]

# First stages of the two-flop synchronizers (iqme_sync, iqme_reset_sync) and the
# data registers that a four-phase handshake (iqme_handshake) loads from the other clock
set sync_first [get_pins {*stage1*/D}]
set crossing_data [get_pins {*destination_data*/D}]

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stage of their reset synchronizers, which
# samples them at any time. The bound keeps the wire to that stage within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $sync_first
# Same paths: an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $sync_first

# Crossings between clk and ring_clk
# Data inputs of those registers in a list that a clock reaches
proc clocked_by {clock pins} {
  set found {}
  foreach pin $pins {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock == 1"]
    if {$clock in [get_full_name [get_property $clock_pin clocks]]} {
      lappend found $pin
    }
  }
  return $found
}
set crossing [concat $sync_first $crossing_data]
set to_ring [clocked_by ring_clk $crossing]
set to_clk [clocked_by clk $crossing]

# A synchronizer's first stage may go metastable by design. A handshake's data register
# loads only after the request has passed two stages, so its source has been still for
# two receiving periods. One clk period, the shorter one, bounds both kinds of path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $to_ring
# Same paths: the receiving clock has no phase relation to clk, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to $to_ring
# As above, for the crossings from the ring into the clk domain
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $to_clk
# Same paths: clk has no phase relation to ring_clk
set_false_path -hold -from [get_clocks ring_clk] -to $to_clk

# On-chip variation. The SRAMs have only a typical view, so they get a wider derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
