# ----------------------------------------------------------------------------
# msrx_top_func.sdc
# Top level constraints, functional mode
# ----------------------------------------------------------------------------

# A speed grade sets clk_period before it reads this file; the main grade
# runs clk at 1000 ps. hclk keeps 2000 ps in every grade.
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set scan_mode_case  0
set scan_en_case    0
set bus_clock       hclk
set bus_scan_budget 1000
set scan_budget     [expr {$clk_period / 2.0}]

source [file join [file dirname [info script]] msrx_top.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and enters only the reset synchronizers of
# both clock domains, so it gets a one-period bound in place of an input delay
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizers' first stages take rst_n at any time, so hold is not checked
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. The AHB crossing passes a request and an
# acknowledge through synchronizers, with data held until the other side has
# sampled it, so one clk period keeps the data ahead of the synchronized control.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous clocks have no hold relation, and the bound above covers setup
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
