# ----------------------------------------------------------------------------
# msrx_top.sdc
# A 300 ps clock that no window read can meet
# ----------------------------------------------------------------------------

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_input_delay  -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
