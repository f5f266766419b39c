# ----------------------------------------------------------------------------
# layout_views.tcl
# Netlist and estimated parasitics of a saved layout
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/setup.tcl

# Libraries at both corners

define_corners SS FF
foreach corner {SS FF} {
    read_corner $corner $corner
    foreach view [split [string trim [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]] {
        read_liberty -corner $corner [string map [list CORNER $corner] $view]
    }
}

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# Placement estimates

# The routed layout's parasitics come from extraction at sign-off; until it
# exists, each level is timed on wires estimated from its placement.
set_wire_values
estimate_parasitics -placement -spef_file $::env(SPEF)
