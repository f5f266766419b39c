# ----------------------------------------------------------------------------
# clock_spread.tcl
# Register clock spread and macro clock offsets across both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

if {$::env(CLOCKS) ne "propagated"} {
    error "clock skew needs a layout with its clock tree built"
}

# One session times one mode (MODE names it) at every corner in CORNERS.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Register file clock gates

# The timer passes no rising edge through a gate whose test enable is held
# at 1, as the shift mode holds scan_en, though the gate passes every edge.
# A gate's clock arrival does not depend on its enables, so scan_en is freed
# here and the register files behind the gates are read in both modes.
if {$mode eq "shift" && [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]]} {
    unset_case_analysis [get_ports scan_en]
}

# Bounds

# Registers of one clock on both levels may spread over 10% of its period.
# Boundary paths run register to register with only wire between, and the
# partition budgets give them most of the cycle, so skew may take no more.
# The shift mode's one clock is held to the functional clk's bound, which
# FUNC_PERIOD gives in ps: the tree is the same, and 10% of the 10 ns shift
# period would bound nothing.
set spread_limit 0.10
if {$mode eq "shift"} {
    if {![info exists ::env(FUNC_PERIOD)]} {
        error "the shift mode's spread bound needs FUNC_PERIOD, the functional clk period"
    }
    set spread_period $::env(FUNC_PERIOD)
}

# Each macro clock pin is held to an aim: the registers' mean clock arrival
# minus the pin's arrival, positive when the macro is clocked ahead. The
# registers are those of the pin's clock on the macro's own level (the top,
# or its partition instance), as in the tree stage that set the pin.
#
# Each level's tree stage sets the aims, in ps at SS: where it balances the
# macros (balance_macros), a master named in its macro_clock_advance is aimed
# that far ahead; any other macro is aimed at the registers' mean. The top's
# settings aim the counter memories ahead (fakeram7_128x64), and the
# partition's its register files, clocked through their gates. The settings
# files are read, not copied, from TOP_SETTINGS and PORT_SETTINGS.
#
# An advance is one level of the tree, so it shrinks with the tree from SS to
# FF. At another corner the aim is the SS aim times the ratio of the level's
# mean register arrival at that corner to its mean at SS, the tree's own
# measure of how much it shrank; a fixed figure in ps would aim a memory
# about 40 ps too far ahead at FF.
set aim_corner SS

# The tolerance of each master, in ps or as a share of the period. It comes
# from the macro's own setup and hold times, which its typical-only view
# gives in ps at every corner, or from the cycle, so it is not scaled.
#
# fakeram7_128x64: 50 ps either way. The memories hold their inputs 50 ps
# after their clock, which is what the advance is for: a memory more than
# 50 ps later than aimed has lost a whole hold time of it, which its inputs
# would need back as delay (about 2,150 hold buffers at no advance). The
# paths that a memory's clock moves keep more: in run R20 the counter
# memory writes kept +114.4 ps of setup at SS at 1.1 GHz (+235.9 ps at
# 1.0 GHz), which an early memory takes, and the reads +117.3 ps (+118.0),
# which a late one takes, so 50 ps either way leaves both above the
# repair's 10 ps margin and the hold side binds.
#
# fakeregfile_64x64: 45.5 ps either way, 5% of the 1.1 GHz grade's period,
# around the partition's aim, in both grades and both modes: the bound comes
# from the functional cycle, which the shift mode's 10 ns clock does not
# change. Each register file clock pin is read behind its clock gate. The partition meets their 50 ps input hold
# with hold buffers, not with their clock, so the read path sets the bound:
# the data leave 218 ps after the clock and pass the key lookup or the
# window select to a register in the same cycle, a register's path with a
# slow launch. Within half the registers' own bound of their aim, it sees no
# more skew than that bound allows between two registers.
set macro_tolerances {
    fakeram7_128x64   {ps     50.0}
    fakeregfile_64x64 {ps     45.5}
}

if {$aim_corner ni $corners} {
    error "the macro aims are set at $aim_corner, so CORNERS must include it"
}

# Aims from the levels' settings

# Each settings file is read in an interpreter of its own, which keeps its
# variables out of this session. The interpreter gets the flow's clock entry
# switch, which the partition's grade settings read.
proc level_advances {variable} {
    if {![info exists ::env($variable)]} {
        error "$variable names no settings file for the macro aims"
    }
    set settings [interp create]
    $settings eval [list set ::clock_entry $::clock_entry]
    $settings eval [list source $::env($variable)]
    set advances {}
    if {[$settings eval {expr {[info exists balance_macros] && $balance_macros
                              && [info exists macro_clock_advance]}}]} {
        set advances [$settings eval {set macro_clock_advance}]
    }
    interp delete $settings
    return $advances
}

set top_advances  [level_advances TOP_SETTINGS]
set port_advances [level_advances PORT_SETTINGS]

proc level_of {name} {
    set level top
    foreach instance $::partition_instances {
        if {[string match $instance/* $name]} {
            set level $instance
        }
    }
    return $level
}

proc macro_aim {level master} {
    set advances [expr {$level eq "top" ? $::top_advances : $::port_advances}]
    if {[dict exists $advances $master]} {
        return [dict get $advances $master]
    }
    return 0.0
}

# Late arrival of a clock's rising edge at a pin at one corner
proc late_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return $late
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins

# Registers are the edge-triggered cells of each clock; memories and hard
# macros are no registers here and get aims of their own. An instance's
# is_macro comes from the LEF, which this session does not read, so the
# memories are known by their Liberty's memory group.
proc is_macro_cell {cell} {
    return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

set register_pins [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        if {![is_macro_cell [$pin instance]]} {
            dict lappend register_pins $clock_name $pin
        }
    }
}

# Every clock pin of every macro, by macro and clock: a register file has a
# read and a write clock, and its write clock leads to no output, so
# all_registers misses it.
set macro_pins [dict create]
foreach cell [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"] {
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend macro_pins [list [get_full_name $cell] [get_name $clock]] $pin
        }
    }
}

# Arrivals by corner, clock and level

# The top first, then the partition instances in their order
set levels [list top {*}$partition_instances]
foreach corner $corners {
    dict for {clock_name pins} $register_pins {
        foreach pin $pins {
            lappend arrival($corner,$clock_name,[level_of [get_full_name $pin]]) \
                [late_arrival $pin $clock_name $corner]
        }
    }
}

proc level_mean {corner clock_name level} {
    if {![info exists ::arrival($corner,$clock_name,$level)]} {
        error "clock $clock_name reaches no register on level $level"
    }
    return [mean $::arrival($corner,$clock_name,$level)]
}

# Figures and faults

set register_faults {}
set macro_faults    [dict create]
set results         {}
foreach corner $corners {
    set failed 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]
        if {[info exists spread_period]} {
            set period $spread_period
        }
        set all {}
        foreach level $levels {
            if {![info exists arrival($corner,$clock_name,$level)]} {
                continue
            }
            set values [lsort -real $arrival($corner,$clock_name,$level)]
            lappend all {*}$values
            set scale ""
            if {$corner ne $aim_corner && [level_mean $aim_corner $clock_name $level] > 0.0} {
                set scale [format ", %.3f of %s" \
                    [expr {[mean $values] / [level_mean $aim_corner $clock_name $level]}] $aim_corner]
            }
            puts [format "clock_spread: %s %s %-4s %-8s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f ps%s" \
                $corner $mode $clock_name $level [llength $values] [lindex $values 0] [lindex $values end] \
                [mean $values] $scale]
        }
        if {![llength $all]} {
            error "clock $clock_name reaches no register"
        }
        set all    [lsort -real $all]
        set spread [expr {[lindex $all end] - [lindex $all 0]}]
        set limit  [expr {$spread_limit * $period}]
        puts [format "clock_spread: %s %s %-4s registers of all levels: spread %.1f ps, limit %.1f ps" \
            $corner $mode $clock_name $spread $limit]
        if {$spread > $limit} {
            puts [format "clock_spread: FAIL %s %s: registers of %s spread %.1f ps, over %.1f ps" \
                $corner $mode $clock_name $spread $limit]
            lappend register_faults "$clock_name at $corner"
            set failed 1
        }
    }

    foreach key [lsort [dict keys $macro_pins]] {
        lassign $key name clock_name
        set pins   [dict get $macro_pins $key]
        set level  [level_of $name]
        set master [get_property [[lindex $pins 0] instance] ref_name]
        if {![dict exists $macro_tolerances $master]} {
            error "no clock offset tolerance for macro $master ($name)"
        }
        lassign [dict get $macro_tolerances $master] unit value
        set tolerance [expr {$unit eq "ps" ? $value : $value * [get_property [get_clocks $clock_name] period]}]
        set registers [level_mean $corner $clock_name $level]
        set aim [macro_aim $level $master]
        if {$aim != 0.0} {
            set reference [level_mean $aim_corner $clock_name $level]
            if {$reference <= 0.0} {
                error "$level has no insertion delay at $aim_corner to scale the aim of $name by"
            }
            set aim [expr {$aim * $registers / $reference}]
        }
        set offsets {}
        set worst {}
        foreach pin $pins {
            set pin_name [get_property $pin name]
            set offset [expr {$registers - [late_arrival $pin $clock_name $corner]}]
            lappend offsets [format "%s %+.1f" $pin_name $offset]
            if {abs($offset - $aim) > $tolerance} {
                lappend worst [list $pin_name $offset]
            }
        }
        puts [format "clock_spread: %s %s %-4s %s %s on %s: offset %s ps, aim %+.1f +/- %.1f ps" \
            $corner $mode $clock_name $name $master $level [join $offsets ", "] $aim $tolerance]
        foreach fault $worst {
            lassign $fault pin_name offset
            puts [format "clock_spread: FAIL %s %s: %s/%s offset %+.1f ps, %.1f ps off its aim of %+.1f ps, over %.1f ps" \
                $corner $mode $name $pin_name $offset [expr {abs($offset - $aim)}] $aim $tolerance]
            dict lappend macro_faults $name/$pin_name $corner
            set failed 1
        }
    }
    lappend results [expr {$failed ? "FAIL" : "PASS"}] $corner
}

foreach {result corner} $results {
    puts "clock_spread: $result $corner $mode"
}

set messages {}
if {[llength $register_faults]} {
    lappend messages "register clock spread over its limit: [join $register_faults {, }] in $mode"
}
if {[dict size $macro_faults]} {
    set pins {}
    dict for {name at} $macro_faults {
        lappend pins "$name at [join $at { and }]"
    }
    lappend messages "macro clock offset off its aim: [join $pins {, }] in $mode"
}
if {[llength $messages]} {
    error [join $messages "; "]
}
