# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO on a released, routed partition
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set out_dir   $::env(OUT_DIR)/6_eco
set final_dir $::env(OUT_DIR)/final
set design    $::env(DESIGN)
file mkdir $out_dir $final_dir

# Released layout at two corners

read_tree_design $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "released layout, extracted"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set released_pins [net_pins]

# Fill out, every other cell locked

set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "fill cells taken out: $fill_count"

set released_status {}
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# The router follows the edits from here

global_route -start_incremental

# Patch

# The patch names new cells and nets, the register and macro pins that move
# to new nets, and the released cells left with no load.
source $::env(ECO_PATCH)

proc find_net {name} {
    global block
    if {$name eq "1'b0" || $name eq "1'b1"} {
        error "eco: constant $name needs a tie cell"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
    }
}

foreach change $eco_reconnections {
    lassign $change inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    puts "moved $inst_name/$pin from [$old_net getName] to $net_name"
}

foreach inst_name $eco_removed {
    set inst [$block findInst $inst_name]
    puts "removed $inst_name ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}

# Nets left with no pin go.
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "deleted net [$net getName]"
        odb::dbNet_destroy $net
    }
}
global_connect

# Placement of the new cells

# Each new cell starts at the mean of its neighbours: the drivers of its
# inputs and the loads of its outputs, among the released cells first and
# then among new cells already placed. Nets of more than 16 pins are left
# out, since their mean lies nowhere near the cell's own logic. The cells
# are then legalized into the free sites, with the released cells locked.
proc pin_mean {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others {}
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend others $other
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        } else {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend others $other
                }
            }
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {[$other_inst getPlacementStatus] eq "LOCKED" || [dict exists $placed [$other_inst getName]]} {
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set new_insts {}
foreach cell $eco_cells {
    lappend new_insts [$block findInst [lindex $cell 0]]
}
set placed [dict create]
for {set pass 0} {$pass < 4 && [dict size $placed] < [llength $new_insts]} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set location [pin_mean $inst $placed]
        if {$location ne ""} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] < [llength $new_insts]} {
    error "eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}
detailed_placement
check_placement

foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts "placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Repair of the new logic

# The released cells are kept out of repair, which sizes and buffers the
# new cells and their nets alone, on estimated wires, at both corners.
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set_dont_use $dont_use_cells
estimate_parasitics -placement
puts "patched layout, placement wires"
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 3
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts "patched layout, repaired"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Nets whose pins changed are rerouted whole.
set rerouted [unroute_changed_nets $released_pins]

# Route

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Fill back and release the locks

filler_placement $fill_cells
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_status $name]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $released_status $name]
    } elseif {[[$inst getMaster] getName] ni $fill_cells} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Record

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $released_status [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
        puts "added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
puts "eco: patch cells [llength $eco_cells], cells added with repair $added, cells removed [llength $eco_removed], released cells resized 0"
puts "eco: nets rerouted [llength $rerouted]"
foreach name $rerouted {
    puts "rerouted $name"
}

save_stage $out_dir 6_eco
save_stage $final_dir $design
write_verilog -remove_cells $fill_cells $final_dir/$design.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "patched layout, extracted"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]]
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]]

set faults [count_unconnected_supplies]
if {$faults} {
    error "eco: $faults faults"
}
