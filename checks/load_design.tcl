# ----------------------------------------------------------------------------
# load_design.tcl
# Libraries, netlists, parasitics and constraints of one mode
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/setup.tcl

proc env_list {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

set corners [env_list CORNERS]
set partition_instances [env_list PARTITION_INSTANCES]

# Libraries and netlists

# With partition netlists the design is linked flat; without them the top
# is timed alone on the partitions' Liberty views.
define_corners {*}$corners
foreach corner $corners {
    read_corner $corner $corner
    if {![llength $partition_instances]} {
        foreach view [env_list BLOCK_VIEWS] {
            read_liberty -corner $corner [string map [list CORNER $corner] $view]
        }
    }
}

if {[llength $partition_instances]} {
    read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# Parasitics

foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(TOP_SPEF)]
    foreach instance $partition_instances {
        read_spef -corner $corner -path $instance [string map [list CORNER $corner] $::env(PARTITION_SPEF)]
    }
}

# Constraints

# The SDC anchors port budgets at the mean clock arrival only once a tree
# exists, so the flag is set before it is read.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
