# ----------------------------------------------------------------------------
# clock_pins.tcl
# Transition at each partition clock pin against the partition's stated range
# ----------------------------------------------------------------------------

# The partition's constraints state the edge at its clk pin: -min (hold) from
# the fastest edge that the top's tree delivers at FF, -max (setup) from the
# slowest at SS. This check times the top's layout, flat with the partitions'
# netlists and parasitics, at one corner (CORNERS) in one mode (SDC, MODE),
# reads the rising and falling transition at each partition's clk pin, early
# and late, and fails where one lies outside CLOCK_PIN_RANGE ("min max", ps).

source [file dirname [info script]]/load_design.tcl

if {$::env(CLOCKS) ne "propagated"} {
    error "clock pin transitions need a layout with its clock tree built"
}
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "clock pins: one corner a session, CORNERS gives [llength $corners]"
}
lassign [env_list CLOCK_PIN_RANGE] low high
if {$high eq ""} {
    error "clock pins: CLOCK_PIN_RANGE must give the stated minimum and maximum in ps"
}
if {![llength $partition_instances]} {
    error "clock pins: no partition instances named"
}

set faults 0
foreach instance $partition_instances {
    set pin [get_pins -quiet $instance/clk]
    if {$pin eq ""} {
        error "clock pins: no pin $instance/clk"
    }
    set slews {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            error "clock pins: unreadable $property at $instance/clk: '$value'"
        }
        lappend slews $value
    }
    set fastest [tcl::mathfunc::min {*}$slews]
    set slowest [tcl::mathfunc::max {*}$slews]
    puts [format "clock_pins: %s/clk %s %s %.1f to %.1f ps (stated %.1f to %.1f ps)" \
              $instance $corner $mode $fastest $slowest $low $high]
    if {$fastest < $low || $slowest > $high} {
        puts [format "clock_pins: FAIL: transition outside the stated range: %s/clk at %s %s" \
                  $instance $corner $mode]
        incr faults
    }
}
if {$faults} {
    error "clock pins: $faults pins outside the stated range at $corner $mode"
}
puts "clock_pins: [llength $partition_instances] pins within the stated range at $corner $mode"
