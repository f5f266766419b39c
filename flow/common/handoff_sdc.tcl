# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints, resolved, for the hand-off
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

set design $::env(DESIGN)
set mode   $::env(MODE)

read_technology
read_corner SS
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
}
set stage $::env(VIEW_STAGE)
read_db $::env(OUT_DIR)/$stage/$stage.odb

# The port budgets refer to the routed clock tree's mean arrival, which the
# mode files find with a helper of the sign-off tools. The file written here
# holds the resulting reference pins and values, so its user needs no helper.
source $flow_dir/common/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(OUT_DIR)/views
write_sdc -no_timestamp -digits 3 $::env(OUT_DIR)/views/${design}_$mode.sdc
