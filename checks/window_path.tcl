# ----------------------------------------------------------------------------
# window_path.tcl
# Window memory read cycle of the partition at SS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc cell_name {instance} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [get_property $instance ref_name] {}]
}

# Read paths by bank

# Each copy's four macros feed one 4:1 bank select. For every macro the worst
# path from its read clock through its read data to the capture register is
# split at instance boundaries. Arcs inside a cell count as select logic, and
# arcs between instances as wire.
set corner [lindex $corners 0]
set faults {}
set banks {}
foreach {copy pattern} $::env(WINDOW_MACROS) {
    set macros [lsort -dictionary [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]]
    if {![llength $macros]} {
        error "window copy $copy: no macros match $pattern"
    }
    set copy_worst {}
    for {set index 0} {$index < [llength $macros]} {incr index} {
        set macro [lindex $macros $index]
        set bank $copy$index
        set clock_pin [get_pins -quiet $macro/rclk]
        set data_pins [get_pins -quiet $macro/rdata_out*]
        if {![llength $clock_pin] || ![llength $data_pins]} {
            error "window bank $bank: no read pins on $macro"
        }
        set ends [find_timing_paths -from $clock_pin -through $data_pins -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            error "window bank $bank: no timed read path"
        }
        set end [lindex $ends 0]
        report_checks -from $clock_pin -through $data_pins -path_delay max -format full_clock_expanded \
            -fields {fanout input_pin} -digits 1

        # Data path by instance
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        set macro_output $clock_arrival
        set read_pin ""
        set select 0.0
        set wire 0.0
        set cells {}
        set first_level 0.0
        set previous_instance ""
        set previous_arrival $clock_arrival
        foreach point [get_property $end points] {
            set pin      [get_property $point pin]
            set arrival  [get_property $point arrival]
            set instance [get_property $pin instance]
            set name     [get_full_name $instance]
            if {$name eq $macro} {
                set macro_output $arrival
                set read_pin [get_property $pin name]
            } elseif {$name eq $previous_instance} {
                set select [expr {$select + $arrival - $previous_arrival}]
                if {![llength $cells]} {
                    set first_level [expr {$arrival - $previous_arrival}]
                }
                lappend cells [cell_name $instance]
            } else {
                set wire [expr {$wire + $arrival - $previous_arrival}]
            }
            set previous_instance $name
            set previous_arrival  $arrival
        }
        set clock_to_output [expr {$macro_output - $clock_arrival}]

        # Capture side
        set period        [ps [$end target_clk_time]]
        set capture_clock [expr {[ps [$end target_clk_arrival]] - $period}]
        set setup         [ps [$end margin]]
        set crpr          [ps [$end check_crpr]]
        set required      [ps [$end data_required_time]]
        set uncertainty   [expr {$period + $capture_clock + $crpr - $setup - $required}]
        set slack         [get_property $end slack]
        set capture       [get_full_name [get_property [get_property $end endpoint] instance]]

        dict set banks $bank [dict create macro $macro read_pin $read_pin \
            capture [regsub {\$_[A-Z_]+$} $capture {}] cells $cells \
            clock $clock_arrival output $clock_to_output \
            select $select wire $wire arrival $previous_arrival first_level $first_level \
            capture_clock $capture_clock setup $setup uncertainty $uncertainty crpr $crpr slack $slack]
        puts [format "window_path: bank %s, %s to %s, clock %.1f, macro %.1f, select %.1f in %d cells,\
            wire %.1f, capture clock %.1f, setup %.1f, slack %.1f ps" $bank $read_pin $capture \
            $clock_arrival $clock_to_output $select [llength $cells] $wire \
            $capture_clock $setup $slack]
        if {![llength $copy_worst] || $slack < [lindex $copy_worst 0]} {
            set copy_worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    lassign $copy_worst slack startpoint endpoint
    puts [format "window_path: copy %s, %d macros, %s to %s, slack %.1f ps" $copy \
        [llength $macros] $startpoint $endpoint $slack]
    if {$slack < 0} {
        lappend faults $copy
    }
}

# Table for the specification

proc write_text {channel text {indent ""}} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$indent$line $word"] > 78} {
            puts $channel $indent$line
            set line ""
        }
        set line [string trimleft "$line $word"]
    }
    puts $channel "$indent$line\n"
}

proc write_table {channel caption header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set column 0
        foreach value $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
            incr column
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    puts $channel ".. table:: $caption\n"
    puts $channel "   [join $rule {  }]"
    foreach row [list $header {} {*}$rows] {
        if {![llength $row]} {
            puts $channel "   [join $rule {  }]"
            continue
        }
        set line {}
        foreach value $row width $widths {
            lappend line [format %-*s $width $value]
        }
        puts $channel [string trimright "   [join $line {  }]"]
    }
    puts $channel "   [join $rule {  }]\n"
}

if {[info exists ::env(WINDOW_TABLE)]} {
    set table_file $::env(WINDOW_TABLE)
    set paths {}
    set timing {}
    set frozen {}
    dict for {bank figures} $banks {
        dict with figures {
            lappend paths [list $bank "``$macro``" "``$read_pin``" "``$capture``" [join $cells {, }]]
            lappend timing [list $bank {*}[lmap value [list $clock $output $select $wire $arrival \
                $capture_clock $setup $uncertainty $crpr $slack] {format %.1f $value}]]
            lappend frozen [list $bank [lindex $cells 0] {*}[lmap value [list $first_level \
                [expr {$select - $first_level}] $slack [expr {$slack + $first_level}]] {format %.1f $value}]]
        }
    }
    set source "$::env(TOP_NETLIST) and [string map [list CORNER $corner] $::env(TOP_SPEF)]"
    if {[info exists ::env(WINDOW_RUN)]} {
        set source "the final layout of run $::env(WINDOW_RUN) ($source)"
    }
    set channel [open $table_file w]
    puts $channel [join [list \
        ".. ----------------------------------------------------------------------------" \
        "   [file tail $table_file]" \
        "   Window memory read cycle by bank at $corner" \
        "   ----------------------------------------------------------------------------" \
        ""] \n]
    write_text $channel "Generated by checks/window_path.tcl from $source.\
        Do not edit: run 'make check-window-path'." "   "
    write_text $channel "The worst read path of each window macro at $corner runs through the\
        cells below to its capture register."
    write_table $channel "Window read paths" {Bank Macro {Read pin} {Capture register} {Select cells}} $paths
    write_text $channel "The paths are split below, in ps. Clock arrivals count from the ideal\
        clock edge at the partition's clock port. The data arrival is the sum of the macro's clock\
        arrival, its clock to output, the select cells and the wires. Columns marked (e) pass\
        through the register file's typical view, derated by 10%, and are estimates."
    write_table $channel "Window read cycle at $corner (ps)" \
        {Bank {Macro clock} {Clock to output (e)} Select Wire {Arrival (e)} {Capture clock} Setup \
        Uncertainty CRPR {Slack (e)}} $timing
    write_text $channel "The frozen design's 2:1 select is estimated below from the same paths,\
        with the first select cell removed and the wires kept."
    write_table $channel "Frozen 2:1 select, estimated (ps)" \
        {Bank {First cell} {First cell delay} {Frozen select} {Slack (e)} {Frozen slack (e)}} $frozen
    close $channel
    puts "window_path: table written to $table_file"
}

if {[llength $faults]} {
    error "window read cycle fails at $corner in copy [join $faults {, }]"
}
puts "window_path: PASS"
