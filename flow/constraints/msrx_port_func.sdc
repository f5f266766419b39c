# ----------------------------------------------------------------------------
# msrx_port_func.sdc
# Port partition constraints, functional mode
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set scan_mode_case 0
set scan_en_case   0
set scan_budget    500

source [file join [file dirname [info script]] msrx_port.sdc]
