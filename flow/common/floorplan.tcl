# ----------------------------------------------------------------------------
# floorplan.tcl
# Design reading, macro and pin helpers for both levels
# ----------------------------------------------------------------------------

source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $::env(SETTINGS)

set out_dir $::env(OUT_DIR)/1_floorplan

# Libraries

# The corners are given as {corner scene} pairs: the slow corner alone for
# placement, {SS slow} {FF fast} for the tree. A hardened block's views are
# named by corner (msrx_port_SS.lib and so on).
proc read_libraries {{corners {{SS ""}}}} {
    read_technology
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) {
            read_lef $lef
        }
    }
    foreach pair $corners {
        lassign $pair corner scene
        read_corner $corner $scene
        if {[info exists ::env(BLOCK_LIBS)]} {
            foreach lib $::env(BLOCK_LIBS) {
                set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
                read_liberty {*}$options [string map [list _SS.lib _$corner.lib] $lib]
            }
        }
    }
}

proc read_netlist {top} {
    global dont_use_cells
    read_libraries
    read_verilog $::env(NETLIST)
    link_design $top
    read_constraints $::env(SDC)
    set_wire_values
    set_dont_use $dont_use_cells
}

# Macros

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Positions are core-relative in microns, snapped down to the site grid
# (0.054 by 0.27 um) so that rows end cleanly at every macro edge.
proc put_macro {pattern x y orient} {
    global core_margin
    set inst [find_macro $pattern]
    set x [expr {$core_margin + floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {$core_margin + floor($y / 0.27 + 1e-6) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Pins

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# Gates

proc finish_floorplan {out_dir} {
    global orients
    set faults [count_macro_faults $orients]
    incr faults [count_unconnected_supplies]
    save_stage $out_dir 1_floorplan
    if {$faults} {
        error "floorplan: $faults faults"
    }
}
