# ----------------------------------------------------------------------------
# msrx_port.sdc
# Port partition interfaces and memory derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# The register file has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port clock interfaces
# ----------------------------------------------------------------------------

# Budgets in ps, the top's plus its wiring (see the constraints document). A
# speed grade sets its own before it reads the mode file.
if {![info exists head_budget]} {
    set head_budget   500
    set cipher_budget 450
    set link_budget   600
}

# The main grade takes desc_ready at the mean clock; a speed grade may set how
# far ahead of it desc_ready can arrive.
if {![info exists ready_lead]} {
    set ready_lead 0
}

# MAC heads
set head_inputs  [get_ports {mac_head_valid mac_head_data[*]}]
set head_outputs [get_ports {mac_head_ready}]
set_input_delay  {*}$outside -max $head_budget   $head_inputs
set_input_delay  {*}$outside -min 0              $head_inputs
set_output_delay {*}$outside -max $head_budget   $head_outputs
set_output_delay {*}$outside -min 0              $head_outputs

# Descriptors, verdicts and results
set ready_input    [get_ports {desc_ready}]
set ready_min      [expr {-$ready_lead}]
set cipher_inputs  [get_ports {vrd_valid vrd_data[*]}]
set cipher_outputs [get_ports {desc_valid desc_data[*] vrd_ready res_valid res_accept}]
set_input_delay  {*}$outside -max $cipher_budget $ready_input
set_input_delay  {*}$outside -min $ready_min     $ready_input
set_input_delay  {*}$outside -max $cipher_budget $cipher_inputs
set_input_delay  {*}$outside -min 0              $cipher_inputs
set_output_delay {*}$outside -max $cipher_budget $cipher_outputs
set_output_delay {*}$outside -min 0              $cipher_outputs

# Counter and configuration links, and the synchronized reset
set link_inputs  [get_ports {rst_n cnt_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set link_outputs [get_ports {cnt_valid cnt_sa[*] cnt_ok cfg_done cfg_error cfg_rdata[*]}]
set_input_delay  {*}$outside -max $link_budget   $link_inputs
set_input_delay  {*}$outside -min 0              $link_inputs
set_output_delay {*}$outside -max $link_budget   $link_outputs
set_output_delay {*}$outside -min 0              $link_outputs

# Scan chains
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
