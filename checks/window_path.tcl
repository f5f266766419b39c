# ----------------------------------------------------------------------------
# window_path.tcl
# Window memory read cycle of the partition at SS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

# Read paths by copy

# Each copy's four macros feed one 4:1 bank select. The worst path from a
# read clock through the read data to its capture register is reported.
set faults {}
foreach {copy pattern} $::env(WINDOW_MACROS) {
    set clock_pins [get_pins -quiet $pattern/rclk]
    set data_pins  [get_pins -quiet $pattern/rdata_out*]
    if {![llength $clock_pins] || ![llength $data_pins]} {
        error "window copy $copy: no macro pins match $pattern"
    }
    set ends [find_timing_paths -from $clock_pins -through $data_pins -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        error "window copy $copy: no timed read path"
    }
    set end   [lindex $ends 0]
    set slack [get_property $end slack]
    report_checks -from $clock_pins -through $data_pins -path_delay max -format full_clock_expanded \
        -fields {fanout input_pin} -digits 1
    puts [format "window_path: copy %s, %d macros, %s to %s, slack %.1f ps" $copy \
        [llength $clock_pins] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $slack]
    if {$slack < 0} {
        lappend faults $copy
    }
}

if {[llength $faults]} {
    error "window read cycle fails at [lindex $corners 0] in copy [join $faults {, }]"
}
puts "window_path: PASS"
