# ----------------------------------------------------------------------------
# floorplan.tcl
# Design reading, macro and pin procedures for both levels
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

# From the tree on, both corners are loaded and the constraints are read
# over the built tree, whose mean arrival the port budgets count from.
proc read_tree_design {database} {
    define_corners slow fast
    read_libraries {{SS slow} {FF fast}}
    read_db $database
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    set_wire_values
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
# (0.054 by 0.27 um) so that rows end cleanly at every macro edge. Block
# pins lie on the 0.048 um M4 and M5 track pitch from the block's origin,
# so the origin is also snapped down onto that pitch in each direction in
# which the block has pins; otherwise the router finds no access to them
# (DRT-0073).
proc put_macro {pattern x y orient} {
    global core_margin
    set inst [find_macro $pattern]
    set directions {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend directions [[$box getTechLayer] getDirection]
            }
        }
    }
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
    if {"VERTICAL" in $directions} {
        while {![on_track_pitch [expr {$core_margin + $x}]]} {
            set x [expr {$x - 0.054}]
        }
    }
    if {"HORIZONTAL" in $directions} {
        while {![on_track_pitch [expr {$core_margin + $y}]]} {
            set y [expr {$y - 0.27}]
        }
    }
    set location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc on_track_pitch {position} {
    return [expr {abs($position / 0.048 - round($position / 0.048)) < 1e-6}]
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

# Nets

# Pins of every signal net, by which an ECO finds the nets that it changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets whose pins differ from an earlier net_pins lose their wires, so that
# the router takes them again whole; their names are returned.
proc unroute_changed_nets {before} {
    set block [ord::get_db_block]
    set changed {}
    set after [net_pins]
    foreach name [dict keys $after] {
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
    return $changed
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

# Modes

# read_sdc adds to what is loaded, so the case values of the other mode are
# removed before a mode's constraints are read. The functional mode would
# otherwise keep the shift mode's constant resets.
proc read_mode_constraints {sdc} {
    foreach port [all_inputs] {
        catch {unset_case_analysis $port}
    }
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Setup repair against tighter port budgets

# A level may repair the setup paths from some inputs, or to some outputs,
# against a budget tighter than its constraints give (port_repair_margin in
# its settings: port, the constraints' budget variable, ps more), where the
# top is known to use more of the period than the budget gives it. The
# constraints are read again after the repair, so hold repair and sign-off
# see the stated budgets.
proc repair_setup_with_port_margins {margin} {
    global port_repair_margin
    if {![info exists port_repair_margin] || ![llength $port_repair_margin]} {
        repair_timing -setup -setup_margin $margin
        return
    }
    foreach {port budget extra} $port_repair_margin {
        set delay [expr {[set ::$budget] + $extra}]
        set inputs [get_ports -quiet $port -filter "direction == input"]
        set outputs [get_ports -quiet $port -filter "direction == output"]
        if {[llength $inputs]} {
            set_input_delay {*}$::outside -max $delay $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$::outside -max $delay $outputs
        }
        puts "repair: $port repaired against [set ::$budget] + $extra ps"
    }
    repair_timing -setup -setup_margin $margin
    read_mode_constraints $::env(SDC)
}

# Hold cell recovery

# Hold repair steps in whole hold cells, and on the chains of hold cells
# from a level's inputs it can leave far more hold than the margin. Each
# hold cell of such a chain, from the endpoint back to the input, is made
# one size smaller at a time while every path through it keeps the margin
# at both corners; the cells that changed are returned.
proc recover_port_hold {ports margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set smaller {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                 HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
    set changed {}
    foreach port [get_ports $ports] {
        set chain {}
        set net [[$block findBTerm [get_name $port]] getNet]
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![dict exists $smaller [[$inst getMaster] getName]] &&
                ![string match HB1xp67* [[$inst getMaster] getName]]} {
                break
            }
            lappend chain $inst
            set net [[$inst findITerm Y] getNet]
        }
        foreach inst [lreverse $chain] {
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            while {[dict exists $smaller [[$inst getMaster] getName]]} {
                set from [[$inst getMaster] getName]
                $inst swapMaster [$db findMaster [dict get $smaller $from]]
                set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]]
                if {![llength $paths] || [get_property [lindex $paths 0] slack] < $margin} {
                    $inst swapMaster [$db findMaster $from]
                    break
                }
                if {$inst ni $changed} {
                    lappend changed $inst
                }
            }
            $inst setDoNotTouch $touch
        }
    }
    foreach inst $changed {
        puts "hold recovery: [$inst getName] now [[$inst getMaster] getName]"
    }
    puts "hold recovery: [llength $changed] hold cells made smaller"
    return $changed
}

# Hold repair

# The kit's hold buffers are kept out of everything but hold repair, where
# they give the most delay for their area. Repair also pads ends that meet
# the margin narrowly, which a level may want on the tree stage's estimated
# wires (tree_hold_padding). On routes a stage sets routed_wires, and repair
# takes the options in ROUTED_HOLD_ARGS, which keep it to the ends that
# miss: padding put 619 hold cells on a routed partition whose 8 failing
# ends missed the margin by 2 ps.
proc repair_hold {mode} {
    global hold_margin hold_group_margins hold_buffer_cells routed_wires tree_hold_padding
    set groups {}
    if {[info exists hold_group_margins] && [dict exists $hold_group_margins $mode]} {
        set groups [dict get $hold_group_margins $mode]
    }
    set pins [hold_group_uncertainty $groups]
    set guarded [hold_guard_paths $mode]
    unset_dont_use $hold_buffer_cells
    set options {}
    set padded [expr {![info exists routed_wires] && $tree_hold_padding}]
    if {!$padded && [info exists ::env(ROUTED_HOLD_ARGS)]} {
        set options $::env(ROUTED_HOLD_ARGS)
    }
    repair_timing -hold -hold_margin $hold_margin {*}$options
    set_dont_use $hold_buffer_cells
    foreach pin $pins {
        unset_clock_uncertainty -hold $pin
    }
    foreach {object touch} $guarded {
        $object setDoNotTouch $touch
    }
    report_worst_slack -min
}

# Setup paths kept out of hold repair

# Hold repair sizes a shared driver into a hold cell whatever setup slack
# that costs. A level that names hold_guard_ports keeps the cells and nets of
# their functional setup paths under hold_guard_slack out of each repair, so
# that delay goes only on the branches that those paths do not take. The set
# is found in the functional mode and kept for the shift mode, whose long
# period would guard nothing. Each object is returned with its earlier state.
proc hold_guard_paths {mode} {
    global hold_guard_ports hold_guard_slack hold_guarded
    if {![info exists hold_guard_ports]} {
        return {}
    }
    if {$mode eq "func" || ![info exists hold_guarded]} {
        set hold_guarded [dict create]
        set ends [find_timing_paths -path_delay max -from [get_ports $hold_guard_ports] \
                      -slack_max $hold_guard_slack -group_path_count 10000 -endpoint_path_count 1]
        foreach path_end $ends {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set hold_guarded $inst 1
                set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
                if {$net ne "NULL"} {
                    dict set hold_guarded $net 1
                }
            }
        }
        puts "hold: [llength $ends] setup paths from $hold_guard_ports guarded,\
              [dict size $hold_guarded] cells and nets"
    }
    set restore {}
    foreach object [dict keys $hold_guarded] {
        lappend restore $object [$object isDoNotTouch]
        $object setDoNotTouch 1
    }
    return $restore
}

# A path group that the flow's estimate reads more optimistically than
# sign-off gets its extra margin as hold uncertainty on the clock pins that
# capture it, so that the rest of the mode keeps the plain margin.
proc hold_group_uncertainty {groups} {
    global hold_margin sdc_hold_uncertainty
    set all_pins {}
    dict for {group margin} $groups {
        set pins [hold_group_pins $group]
        set uncertainty [expr {$sdc_hold_uncertainty + $margin - $hold_margin}]
        foreach pin $pins {
            set_clock_uncertainty -hold $uncertainty $pin
        }
        puts "hold: [llength $pins] clock pins of group $group at $uncertainty ps uncertainty"
        set all_pins [concat $all_pins $pins]
    }
    return $all_pins
}

# partition: the clock pins of the hardened blocks. crossing: in a mode with
# one clock on both trees, the clock pins of registers that capture a path
# launched on the other tree.
proc hold_group_pins {group} {
    set block [ord::get_db_block]
    set pins {}
    switch $group {
        partition {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {![$master isBlock] || [string match fake* [$master getName]]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            }
        }
        crossing {
            set trees [dict create]
            foreach pin [all_registers -clock_pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set root [scan_clock_root [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]]
                dict lappend trees $root $pin
            }
            set captures [dict create]
            dict for {root clock_pins} $trees {
                foreach path_end [find_timing_paths -path_delay min -from $clock_pins \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                    set end [get_property $path_end endpoint]
                    if {[$end is_top_level_port]} {
                        continue
                    }
                    set inst [sta::sta_to_db_inst [$end instance]]
                    set clock_iterm [$inst findITerm CLK]
                    if {$clock_iterm eq "NULL" || [scan_clock_root [$clock_iterm getNet]] eq $root} {
                        continue
                    }
                    dict set captures "[$inst getName]/CLK" 1
                }
            }
            foreach name [dict keys $captures] {
                lappend pins [get_pins $name]
            }
        }
        default {
            error "unknown hold path group $group"
        }
    }
    return $pins
}

# Shift-mode hold
# One test clock drives both domains in shift mode, so the paths between
# them, and the bus inputs timed against clk there, need hold repair that
# the functional constraints do not ask for. The level asks for it by
# naming its shift constraints; the functional ones are read back after.
proc repair_shift_hold {} {
    if {![info exists ::env(SHIFT_SDC)]} {
        return
    }
    read_mode_constraints $::env(SHIFT_SDC)
    repair_hold shift
    read_mode_constraints $::env(SDC)
}
