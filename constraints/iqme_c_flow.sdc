# iqme constraints for the timing ECO of revision C: functional clocks with scan_en left free,
# so that placement and hold repair also see the shift paths between scan flops
set clk_period 909
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source $::env(IQME_CONSTRAINTS)/iqme_interface.sdc

# scan_en changes only in test, where both clocks run at 10 ns and the tester
# holds it around each change. Timed against clk its tree to 5,000 scan flops
# would set the worst path, so it gets 9 ns to the flops and clock gates of
# either clock and no hold requirement.
set_max_delay 9000 -from [get_ports scan_en]
set_min_delay 0 -from [get_ports scan_en]
