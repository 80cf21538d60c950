# iqme functional mode, revision C
set clk_period 909
set ring_period 10000

# Main clock from the PLL, 1.10 GHz. The setup uncertainty is 3% of the period.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, asynchronous to clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan is off in functional mode: scan flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iqme_interface.sdc]
