# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final checks and the final database, DEF and netlist
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set in_dir    $::env(OUT_DIR)/4_route
set out_dir   $::env(OUT_DIR)/5_finish
set final_dir $::env(OUT_DIR)/final
set design    $::env(DESIGN)
file mkdir $out_dir $final_dir

# Design at two corners

set routed 4_route
if {[info exists ::env(ROUTE_ECO)]} {
    set routed 4_2_eco
}
read_tree_design $in_dir/$routed.odb

# Fill

# Decaps first, then plain fillers down to one site, of each Vt, since a
# gap takes only the fill of its neighbours' implant. The taps stay.
set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Checks

# Every site of every row must now hold a cell, so the rows' area equals
# that of the standard cells.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set faults [expr {round(($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]))}]
if {$faults} {
    puts "fill: $faults sites left empty"
}
incr faults [count_unconnected_supplies]
detailed_route -check_only -output_drc $out_dir/drc.rpt
check_antennas -report_file $out_dir/antenna.rpt

# Outputs

# The DEF is written ahead of extraction, as in the route stage.
save_stage $out_dir 5_finish
save_stage $final_dir $design
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# Reports

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max
report_checks -path_delay min
report_design_area
report_cell_usage

if {$faults} {
    error "finish: $faults faults"
}
