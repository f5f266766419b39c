# ----------------------------------------------------------------------------
# clock_spread.tcl
# Clock insertion delay and skew across both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

if {$::env(CLOCKS) ne "propagated"} {
    error "clock skew needs a layout with its clock tree built"
}

# Latency by level

# Registers of one clock on both levels may spread over 10% of its period.
# Boundary paths run register to register with only wire between, and the
# partition budgets give them most of the cycle, so skew may take no more.
set spread_limit 0.10

# Every edge-triggered register counts, grouped by the partition instance it
# sits in; macros are left out, as their clock pins are no tree sinks.
set corner [lindex $corners 0]
set faults {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set latencies [dict create]
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set name  [get_full_name $pin]
        set level top
        foreach instance $partition_instances {
            if {[string match $instance/* $name]} {
                set level $instance
            }
        }
        dict lappend latencies $level [get_property $pin arrival_max_rise]
    }
    set all {}
    dict for {level values} $latencies {
        set values [lsort -real $values]
        lappend all {*}$values
        puts [format "clock_spread: %s %-4s %-8s %5d registers, insertion %6.1f to %6.1f ps" \
            $corner $clock_name $level [llength $values] [lindex $values 0] [lindex $values end]]
    }
    if {![llength $all]} {
        error "clock $clock_name reaches no register"
    }
    set all    [lsort -real $all]
    set spread [expr {[lindex $all end] - [lindex $all 0]}]
    set limit  [expr {$spread_limit * [get_property $clock period]}]
    puts [format "clock_spread: %s %-4s all levels: skew %.1f ps, limit %.1f ps" $corner $clock_name $spread $limit]
    if {$spread > $limit} {
        lappend faults "$clock_name at $corner"
    }
}

if {[llength $faults]} {
    error "clock skew across levels over its limit: [join $faults {, }]"
}
puts "clock_spread: PASS $corner"
