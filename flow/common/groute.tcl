# ----------------------------------------------------------------------------
# groute.tcl
# Global route, repair at SS and FF, antennas
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set in_dir  $::env(OUT_DIR)/3_cts
set out_dir $::env(OUT_DIR)/4_route
file mkdir $out_dir
set tree_stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "3_cts"}]

# Design at two corners

read_tree_design $in_dir/$tree_stage.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Global route

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed wires

# Slew keeps 3% in hand, since sign-off's extraction put a few scan enable
# pins 2 ps over the 320 ps limit that these wires had just met.
repair_design -slew_margin 3
repair_setup_with_port_margins $setup_margin
set routed_wires 1
repair_hold func
repair_shift_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
check_placement

# Antennas

# The kit has no diode cell, so violations are cured with metal bridges.
check_antennas -report_file $out_dir/antenna.rpt
repair_antennas -jumper_only
check_antennas -report_file $out_dir/antenna_repaired.rpt

# Reports

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 4_1_groute
if {$faults} {
    error "global route: $faults faults"
}
