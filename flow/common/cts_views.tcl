# ----------------------------------------------------------------------------
# cts_views.tcl
# Block clock balance and repair over new block views
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/balance.tcl
source $flow_dir/common/hold_report.tcl

set in_dir  $::env(OUT_DIR)/3_cts
set out_dir $::env(OUT_DIR)/3_cts
file mkdir $out_dir

# The tree stage built the top's tree over release 1.4's partition view, so
# that its branches stay release 1.4's: the tree builder takes its clusters
# from the sinks' pin loads, and over the new view (1.4 fF at each partition
# clk pin in place of 13.4 fF) it built another tree, which moved the top's
# registers by 16 ps and the partition pins by up to 47 ps at SS. Here the
# partition's own views are read, its pins are brought back to their tree
# stage arrival, and setup and hold are repaired again.

read_tree_design $in_dir/3_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Block clock pins

# Each partition's registers are brought back to the arrival that the tree
# stage gave them over release 1.4's view (block_arrivals.tsv), which the
# boundary paths of release 1.4 were closed with. The lighter pin load of
# the new view makes the pins earlier. The leaf that drives a pin alone is
# resized, with a buffer ahead of the pin where that helps, to the pairing
# that comes nearest, so as to bring the pin within 5 ps. The pairing must
# keep the pin's edge within 22 ps at SS on placement wires, since a weak
# buffer that adds delay there gave 25.5 ps on routed wires (run R30),
# over the 25 ps that the integration notes promise.
set views [dict create]
foreach lib $::env(BLOCK_LIBS) {
    dict set views [string map {_SS.lib ""} [file tail $lib]] $lib
}
set leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
match_block_arrivals $views $in_dir/block_arrivals.tsv $leaf_cells \
    {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} 5.0 22.0
detailed_placement
estimate_parasitics -placement

# Repair

set chain_file $in_dir/scan_chains.txt
write_hold_report $out_dir views_before_repair $chain_file

repair_timing -setup -setup_margin $setup_margin
repair_hold func
repair_shift_hold

detailed_placement
check_placement

estimate_parasitics -placement
foreach pin [block_clock_pins $views] {
    puts [format "clock balance: %s registers at %.1f ps after repair" [get_full_name $pin] \
              [block_register_arrival $pin $views]]
}

# Reports

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

set faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 3_1_views
if {$faults} {
    error "clock tree over new views: $faults faults"
}
