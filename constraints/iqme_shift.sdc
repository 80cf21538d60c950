# iqme scan shift mode
set clk_period 10000
set ring_period 10000

# Both clocks run at the tester's 100 MHz
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift holds scan_en high: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iqme_interface.sdc]
