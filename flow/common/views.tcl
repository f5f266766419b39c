# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of a level for its user
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

set stage   $::env(VIEW_STAGE)
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)/views
file mkdir $out_dir

set design $::env(DESIGN)

read_technology
read_corner $corner
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty [string map [list _SS.lib _$corner.lib] $lib]
    }
}
read_db $::env(OUT_DIR)/$stage/$stage.odb

# Abstract

# Every layer the level uses is blocked over its whole area, so its user
# routes around it and reaches only the edge pins.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# Timing view

# The view is read without the SDC's driving cells, or the clock port's
# driver would be counted into every arc.
source $flow_dir/common/checks.tcl
set tree_built [expr {$stage ni {1_floorplan 2_place}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC) {set_driving_cell}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_wire_values
if {$stage in {4_route 5_finish}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
