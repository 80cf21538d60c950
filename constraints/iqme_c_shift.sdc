# iqme scan shift mode, revision C (the tester clock is that of revision A)
set clk_period 10000
set ring_period 10000

# Both clocks run at the tester's 100 MHz
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is left free in this mode, so that its transitions are timed: the fall
# before a capture edge and the rise before the next shift edge, from the port
# through its buffer tree to every scan flop's SE pin and every clock gate's test
# enable, within the 10 ns tester period. Shift paths (SI) and capture paths (D)
# are both timed here at the tester's clock.

source [file join [file dirname [info script]] iqme_interface.sdc]
