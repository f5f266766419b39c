# ----------------------------------------------------------------------------
# msrx_top.sdc
# The main grade's 1000 ps clock, so that the registers' bound is 100 ps
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_input_delay  -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
