# ----------------------------------------------------------------------------
# droute.tcl
# Detailed route on the global route's guides
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set out_dir $::env(OUT_DIR)/4_route

# Design at two corners

read_tree_design $out_dir/4_1_groute.odb

# Detailed route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $out_dir/antenna_routed.rpt

# The DEF is written ahead of extraction, which would otherwise leave its
# own marks on the database.
save_stage $out_dir 4_route

# Reports

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
