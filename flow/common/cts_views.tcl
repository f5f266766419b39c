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
# partition's own views are read, its pins are balanced as the tree stage
# balances them, and setup and hold are repaired again.

read_tree_design $in_dir/3_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Block clock pins

set views [dict create]
foreach lib $::env(BLOCK_LIBS) {
    dict set views [string map {_SS.lib ""} [file tail $lib]] $lib
}
# Only the partition pins, whose views are new: the memories' pins keep the
# tree stage's balance, which a second pass would lift again.
set faults [balance_macro_clocks $views $macro_clock_advance BUFx4_ASAP7_75t_L $balance_tolerance 4 \
                [dict keys $views]]

# Repair

set chain_file $in_dir/scan_chains.txt
write_hold_report $out_dir views_before_repair $chain_file

repair_timing -setup -setup_margin $setup_margin
repair_hold func
repair_shift_hold

detailed_placement
check_placement

# Reports

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

incr faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 3_1_views
if {$faults} {
    error "clock tree over new views: $faults faults"
}
