# ----------------------------------------------------------------------------
# hold_eco.tcl
# Slew and hold repair on the routed layout, both modes and corners
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set out_dir $::env(OUT_DIR)/4_route

# Routed layout at two corners

read_tree_design $out_dir/4_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Hold of each mode at each corner, on extracted wires
proc report_mode_hold {label} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            if {![info exists ::env(SHIFT_SDC)]} {
                continue
            }
            read_mode_constraints $::env(SHIFT_SDC)
        }
        foreach corner {slow fast} {
            puts [format "hold_eco: %s %-5s %-4s setup %8.2f hold %6.2f" $label $mode $corner \
                      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
        }
    }
    read_mode_constraints $::env(SDC)
}

report_mode_hold routed

# Routed cells locked and kept from sizing

# Repair may only add buffers, so that no routed cell moves or changes its
# pins, and only the nets that a buffer splits are routed again.
set routed_pins [net_pins]
set routed_status [dict create]
foreach inst [$block getInsts] {
    dict set routed_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}

global_route -start_incremental

# Repair

# Slew first, with the test controls free: sign-off holds every net to its
# limit whatever value they take, and the scan enable's nets carry no
# transition while a mode holds it constant. The routed nets are extracted
# here, so no path group needs the extra
# margin that covers the earlier stages' estimate; the level's margin stays
# for the new buffers' own wires and for flat timing.
set_dont_use $dont_use_cells
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set hold_group_margins {}
foreach port [get_ports {scan_en scan_mode}] {
    unset_case_analysis $port
}
repair_design -slew_margin 3
read_mode_constraints $::env(SDC)
set routed_wires 1
repair_hold func
repair_shift_hold
# Hold cells on the chains from some inputs are made smaller where the
# chain's endpoint keeps its hold margin (settings). They keep their place
# and the wires on both their pins are routed again.
set recovered {}
if {[info exists hold_recovery_ports]} {
    set recovered [recover_port_hold $hold_recovery_ports $hold_recovery_margin]
}

detailed_placement
check_placement

# Nets whose pins changed are routed again whole.
set rerouted [llength [unroute_changed_nets $routed_pins]]
foreach inst $recovered {
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}

# Route

global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc_eco.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $out_dir/antenna_eco.rpt

# Locks released

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_status $name]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $routed_status $name]
    } else {
        $inst setPlacementStatus PLACED
        incr added
    }
}
puts "hold_eco: $added buffers added, $rerouted nets routed again"

save_stage $out_dir 4_2_eco

# Reports

report_mode_hold repaired

set faults [count_unconnected_supplies]
if {$faults} {
    error "hold eco: $faults faults"
}
