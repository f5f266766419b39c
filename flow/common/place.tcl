# ----------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and timing repair at SS
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set in_dir  $::env(OUT_DIR)/1_floorplan
set out_dir $::env(OUT_DIR)/2_place
file mkdir $out_dir

# Design

read_libraries
read_db $in_dir/1_floorplan.odb
read_constraints $::env(SDC)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement

global_placement -density $density -skip_io

# Scan chains

scan_stitch scan_in scan_out $scan_bits 600 $sync_first_stage $out_dir/scan_chains.txt

# Timing-driven placement

global_placement -density $density -skip_io -incremental -timing_driven
estimate_parasitics -placement

# Repair at SS

# scan_en reaches every flop; a fanout bound of 24 gives it a buffer tree.
set_max_fanout 24 [current_design]

# The output buffers are kept at their size: repair would shrink them to
# the partition's own slack and hand the top a weak driver.
if {$output_buffer ne ""} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_buffer
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    }
}
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Reports

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

set faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 2_place
if {$faults} {
    error "placement: $faults faults"
}
