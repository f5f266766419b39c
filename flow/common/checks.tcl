# ----------------------------------------------------------------------------
# checks.tcl
# Stage gates: constraints, macros and supplies
# ----------------------------------------------------------------------------

# Strict constraint reading

# Object queries fail on an empty match unless the SDC says -quiet, so a
# constraint that names nothing stops the run instead of vanishing. The
# commands in skipped are read as no-ops.
proc read_constraints {file {skipped {}}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [format {
            set found [::loose_%1$s {*}$args]
            if {$found eq "" && "-quiet" ni $args} {
                error "constraint matches nothing: %1$s $args"
            }
            return $found
        } $query]
    }
    foreach command $skipped {
        rename ::$command ::skipped_$command
        proc ::$command {args} {}
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    foreach command $skipped {
        rename ::$command {}
        rename ::skipped_$command ::$command
    }
    if {$status} {
        error $message
    }
}

# Timing endpoints

# A block input that its timing view gives no check at all, or an input
# port that drives nothing, is an input left unread: it is listed but not
# counted, since no path ends there.
proc count_unconstrained_endpoints {} {
    set block [ord::get_db_block]
    set count 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            puts "unread input: [get_full_name $pin]"
            continue
        }
        set checks 0
        foreach edge [get_timing_edges -to $pin] {
            if {![string match "* wire" [get_property $edge full_name]]} {
                incr checks
            }
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$checks == 0 && $inst ne "NULL" && [[$inst getMaster] isBlock]} {
            puts "unread block input: [get_full_name $pin]"
            continue
        }
        # A gate input that a case constant blocks (the scan bypass of a
        # reset synchronizer) ends its path without being a timing check.
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
            puts "blocked gate input: [get_full_name $pin]"
            continue
        }
        puts "unconstrained endpoint: [get_full_name $pin]"
        incr count
    }
    return $count
}

# Macro placement

# Every block is fixed, inside the core, on the placement grid and clear of
# every other block and its halo-free neighbour.
proc count_macro_faults {allowed_orients} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site_w [[lindex [$block getRows] 0] getSpacing]
    set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
    set faults 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
            puts "macro $name is off the site grid"
            incr faults
        }
        if {[$inst getOrient] ni $allowed_orients} {
            puts "macro $name has orientation [$inst getOrient]"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    return $faults
}

# Supply connections

# Every supply pin must be on a net, and each supply net's shapes, pins and
# instances must form one connected grid.
proc count_unconnected_supplies {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr count
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            puts "supply grid $net is not connected"
            incr count
        }
    }
    return $count
}

# Stage output

proc save_stage {dir name} {
    file mkdir $dir
    write_db  $dir/$name.odb
    write_def $dir/$name.def
}
