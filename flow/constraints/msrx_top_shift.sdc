# ----------------------------------------------------------------------------
# msrx_top_shift.sdc
# Top level constraints, scan shift mode
# ----------------------------------------------------------------------------

# The tester drives both clock ports from its shift clock, so shift has one
# clock and no crossing
create_clock -name clk -period 10000 [get_ports {clk hclk}]

# The bus reset is held off while the chains shift, like rst_n
set_case_analysis 1 [get_ports ahb_hresetn]

set scan_mode_case  1
set scan_en_case    1
set bus_clock       clk
set bus_scan_budget 5000
set scan_budget     5000

source [file join [file dirname [info script]] msrx_top.sdc]
