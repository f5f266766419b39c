# ----------------------------------------------------------------------------
# msrx_port_shift.sdc
# Port partition constraints, scan shift mode
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set scan_mode_case 1
set scan_en_case   1
set scan_budget    5000

source [file join [file dirname [info script]] msrx_port.sdc]
