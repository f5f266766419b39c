# ----------------------------------------------------------------------------
# msrx_top.sdc
# Top level interfaces and memory derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# The memories have typical views only, so they carry twice the derate
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Port clock interfaces
# ----------------------------------------------------------------------------

# MAC heads
set head_inputs  [get_ports {mac*_head_valid mac*_head_data[*]}]
set head_outputs [get_ports {mac*_head_ready}]
set_input_delay  {*}$outside -max 450  $head_inputs
set_input_delay  {*}$outside -min 0    $head_inputs
set_output_delay {*}$outside -max 450  $head_outputs
set_output_delay {*}$outside -min 0    $head_outputs

# Descriptors, verdicts and results
set cipher_inputs  [get_ports {gcm*_desc_ready gcm*_vrd_valid gcm*_vrd_data[*]}]
set cipher_outputs [get_ports {gcm*_desc_valid gcm*_desc_data[*] gcm*_vrd_ready gcm*_res_valid gcm*_res_accept}]
set_input_delay  {*}$outside -max 350  $cipher_inputs
set_input_delay  {*}$outside -min 0    $cipher_inputs
set_output_delay {*}$outside -max 350  $cipher_outputs
set_output_delay {*}$outside -min 0    $cipher_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set bus_outside [at_mean_arrival $bus_clock]

# Chain 47 holds the hclk registers, so its ports count from the bus clock
set clock_chain_in  {}
set clock_chain_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend clock_chain_in  "scan_in\[$chain\]"
    lappend clock_chain_out "scan_out\[$chain\]"
}
set_input_delay  {*}$outside     -max $scan_budget     [get_ports $clock_chain_in]
set_input_delay  {*}$outside     -min 0                [get_ports $clock_chain_in]
set_output_delay {*}$outside     -max $scan_budget     [get_ports $clock_chain_out]
set_output_delay {*}$outside     -min 0                [get_ports $clock_chain_out]
set_input_delay  {*}$bus_outside -max $bus_scan_budget [get_ports {scan_in[47]}]
set_input_delay  {*}$bus_outside -min 0                [get_ports {scan_in[47]}]
set_output_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_out[47]}]
set_output_delay {*}$bus_outside -min 0                [get_ports {scan_out[47]}]

# ----------------------------------------------------------------------------
# AHB-Lite interface
# ----------------------------------------------------------------------------

# Bus inputs and responses
set bus_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$bus_outside -max 1000 $bus_inputs
set_input_delay  {*}$bus_outside -min 0    $bus_inputs
set_output_delay {*}$bus_outside -max 1000 $bus_outputs
set_output_delay {*}$bus_outside -min 0    $bus_outputs
