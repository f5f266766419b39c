# ----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of one mode across both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

# Slack by corner

foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    puts [format "figure %s %s setup %.1f %.1f hold %.1f %.1f" \
        $::env(MODE) $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Five worst endpoints

# Each line gives the endpoint's slack, the start and end points and the
# kind of each, so that the record can say what limits the path.
proc point_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $name] || [string match msrx_* $name]} {
        return macro:$name
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
        return register:$name
    }
    return cell:$name
}

foreach corner $corners {
    foreach {side delay} {setup max hold min} {
        set rank 0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                          -group_path_count 5 -endpoint_path_count 1] {
            incr rank
            if {$rank > 5} {
                break
            }
            set start [get_property $path startpoint]
            set end   [get_property $path endpoint]
            puts [format "path %s %s %s %d %.1f %s %s %s %s" $::env(MODE) $corner $side $rank \
                [get_property $path slack] [get_full_name $start] [point_kind $start] \
                [get_full_name $end] [point_kind $end]]
        }
    }
}

# Worst paths in full

foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock -digits 1
    report_checks -path_delay min -corner $corner -format full_clock -digits 1
}
