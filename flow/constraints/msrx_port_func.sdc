# ----------------------------------------------------------------------------
# msrx_port_func.sdc
# Port partition constraints, functional mode
# ----------------------------------------------------------------------------

# A speed grade sets clk_period before it reads this file; the main grade
# runs at 1000 ps.
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

set scan_mode_case 0
set scan_en_case   0
set scan_budget    [expr {$clk_period / 2.0}]

source [file join [file dirname [info script]] msrx_port.sdc]
