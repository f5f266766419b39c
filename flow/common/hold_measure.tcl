# ----------------------------------------------------------------------------
# hold_measure.tcl
# Flow's hold estimate of a saved stage, by path group
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/hold_report.tcl

set out_dir $::env(MEASURE_DIR)
file mkdir $out_dir

read_tree_design $::env(MEASURE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics as the stage's repair saw them

if {$::env(MEASURE_PARASITICS) eq "global_route"} {
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_hold_report $out_dir $::env(MEASURE_PARASITICS) ""
