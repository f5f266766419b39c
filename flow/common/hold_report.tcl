# ----------------------------------------------------------------------------
# hold_report.tcl
# Hold slack by path group, scan pairs and hold buffers
# ----------------------------------------------------------------------------

# Clock port of each register

proc hold_clock_root {pin} {
    global hold_roots
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    if {![info exists hold_roots($net)]} {
        set hold_roots($net) [scan_clock_root $net]
    }
    return $hold_roots($net)
}

# Path group

# Groups are tried in order: the scan path, pins of partitions and
# memories, the bus ports, the bus reset's scan bypass, clock crossings,
# and the rest.
proc hold_path_group {start end} {
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    if {[$end is_top_level_port]} {
        if {[string match scan_out* $end_name]} {
            return scan
        }
        return [expr {[string match ahb_* $end_name] ? "bus_port" : "port"}]
    }
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set end_master [$end_inst getMaster]
    set end_pin [lindex [split $end_name /] end]
    if {[$end_master isBlock]} {
        if {[string match scan_in* $end_pin]} {
            return scan
        }
        if {[string match fake* [$end_master getName]]} {
            return memory
        }
        return partition
    }
    if {$end_pin eq "SI" || [string match scan_in* $start_name]} {
        return scan
    }
    if {[$start is_top_level_port]} {
        return [expr {[string match ahb_* $start_name] ? "bus_port" : "port"}]
    }
    if {[string match bus_rst_hclk_n* $start_name] && ![string match *u_bus_reset_sync.stage1* $end_name]} {
        return reset_bypass
    }
    set start_root [hold_clock_root $start]
    set end_root   [hold_clock_root $end]
    if {$start_root ne "" && $end_root ne "" && $start_root ne $end_root} {
        return crossing
    }
    return logic
}

# Endpoints and hold buffers

# Writes each endpoint's worst hold path at the fast corner, and the group
# of each hold buffer: that of the worst path through it, or, for a buffer
# on no endpoint's worst path, that of the first endpoint in its fanout.
proc write_hold_groups {endpoint_file buffer_file} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack]
    set endpoint_group [dict create]
    set buffer_group [dict create]
    set out [open $endpoint_file w]
    puts $out "endpoint\tstartpoint\tgroup\tslack_ps"
    foreach path_end $ends {
        set end   [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set group [hold_path_group $start $end]
        set end_name [get_full_name $end]
        dict set endpoint_group $end_name $group
        puts $out [format "%s\t%s\t%s\t%.2f" $end_name [get_full_name $start] $group [get_property $path_end slack]]
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^(hold\d+)/Y$} $name -> buffer] && ![dict exists $buffer_group $buffer]} {
                dict set buffer_group $buffer $group
            }
        }
    }
    close $out

    set out [open $buffer_file w]
    puts $out "buffer\tmaster\tgroup"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} {
            continue
        }
        if {[dict exists $buffer_group $name]} {
            set group [dict get $buffer_group $name]
        } else {
            set group [hold_fanout_group $inst $endpoint_group]
        }
        puts $out "$name\t[[$inst getMaster] getName]\t$group"
    }
    close $out
}

proc hold_fanout_group {inst endpoint_group} {
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $endpoint_group [$bterm getName]]} {
                return [dict get $endpoint_group [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $endpoint_group $name]} {
                return [dict get $endpoint_group $name]
            }
            set load [$iterm getInst]
            if {[[$load getMaster] findMTerm Y] ne "NULL" && ![dict exists $seen $load]} {
                dict set seen $load 1
                lappend queue $load
            }
        }
    }
    return unknown
}

# Scan pairs

# For each flop of each chain: its SI hold slack, the clock skew from the
# flop before it at the fast corner, and whether both hang on one clock leaf.
proc write_scan_pairs {chain_file out_file} {
    set block [ord::get_db_block]
    set in [open $chain_file]
    set out [open $out_file w]
    puts $out "chain\tindex\tflop\tslack_ps\tskew_ps\tsame_leaf"
    set previous ""
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            set previous ""
            set index 0
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        set slack [get_property [get_pins "$name/SI"] slack_min]
        if {$previous eq ""} {
            set skew ""
            set same ""
        } else {
            set skew [format %.2f [expr {[get_property [get_pins "$name/CLK"] arrival_min_rise] - \
                                         [get_property [get_pins "$previous/CLK"] arrival_min_rise]}]]
            set same [expr {[[$inst findITerm CLK] getNet] eq [[[$block findInst $previous] findITerm CLK] getNet]}]
        }
        puts $out [format "%s\t%d\t%s\t%.2f\t%s\t%s" $chain $index $name $slack $skew $same]
        set previous $name
        incr index
    }
    close $in
    close $out
}

# Both modes

# Each mode's constraints are read in turn and the functional ones are read
# back at the end.
proc write_hold_report {out_dir prefix chain_file} {
    foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
        read_mode_constraints $sdc
        write_hold_groups $out_dir/${prefix}_${mode}_endpoints.tsv $out_dir/${prefix}_${mode}_buffers.tsv
        if {$chain_file ne ""} {
            write_scan_pairs $chain_file $out_dir/${prefix}_${mode}_scan_pairs.tsv
        }
    }
    read_mode_constraints $::env(SDC)
}
