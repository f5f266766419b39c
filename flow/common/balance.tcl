# ----------------------------------------------------------------------------
# balance.tcl
# Macro and block clock pins against the register tree
# ----------------------------------------------------------------------------

# Block latency from its timing view

# A hardened block's view gives the delay from its clock pin to its
# registers as max_clock_tree_path tables over the pin's transition. The
# table of the named pin is read from the view and interpolated.
proc view_clock_latency {view pin slew} {
    set file [open $view]
    set text [read $file]
    close $file

    set templates [dict create]
    foreach {-> name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$view has no pin $pin"
    }
    set end [string first "max_clock_tree_path" $text $start]
    if {$end < 0} {
        error "$view gives no clock tree latency for $pin"
    }
    if {![regexp -start $end {cell_rise\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)} $text -> template values]} {
        error "$view: unreadable clock tree latency for $pin"
    }
    set index  [dict get $templates $template]
    set values [split $values ,]

    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set i [expr {min($i, $last - 1)}]
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Register arrivals

# Late arrival at the slow corner of each register clock pin, by clock,
# leaving out clock gates; macro and block clock pins go to clock_pins.
proc register_arrivals {{clock_pins_var ""}} {
    if {$clock_pins_var ne ""} {
        upvar $clock_pins_var clock_pins
    }
    set clock_pins {}
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [get_property $pin clocks] eq ""} {
                continue
            }
            if {[$master isBlock]} {
                lappend clock_pins $pin
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                foreach clock [get_property $pin clocks] {
                    dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Macro and block clock pins

# The tree builder hangs macros and blocks on a tree of their own, which it
# balances only coarsely against the registers. Each macro clock pin, plus
# a block's own latency from its view, is held to the mean arrival of the
# registers of its clock at the slow corner, less the advance that its
# master is given. An early pin gets buffers in front of it, one at a time,
# until it is within the tolerance, and counts as a fault if it stays
# early. A late pin is only reported, since only a new tree could mend it.
# Pins behind clock gates are left to balance_gated_clocks.
proc balance_macro_clocks {views advances buffer tolerance max_buffers} {
    set register_arrivals [register_arrivals clock_pins]
    set faults 0
    set added 0
    foreach pin $clock_pins {
        if {[clock_branch_of $pin] ne ""} {
            continue
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set master_name [get_property [get_property $pin instance] ref_name]
        set target [mean [dict get $register_arrivals $clock]]
        if {[dict exists $advances $master_name]} {
            set target [expr {$target - [dict get $advances $master_name]}]
        }
        set pin_name [get_property $pin name]

        set lifts 0
        set lifted ""
        for {set count 0} {1} {incr count} {
            set latency 0.0
            if {[dict exists $views $master_name]} {
                set latency [view_clock_latency [dict get $views $master_name] $pin_name \
                                 [get_property $pin slew_max_rise]]
            }
            set offset [expr {[get_property $pin arrival_max_rise] + $latency - $target}]

            # A lift onto a parent that stands far off adds more wire than
            # it saves a buffer, so one that made the pin later is undone.
            if {$lifted ne "" && $offset >= $before_lift} {
                puts [format "clock balance: %s lift undone, it left the pin %.1f ps later" \
                          [get_full_name $pin] [expr {$offset - $before_lift}]]
                undo_clock_lift $lifted
                estimate_parasitics -placement
                incr lifts -1
                incr count -1
                set offset $before_lift
                break
            }
            set lifted ""
            if {$offset > $tolerance && $count == 0} {
                set lifted [lift_clock_leaf $pin]
                if {$lifted ne ""} {
                    set before_lift $offset
                    incr lifts
                    estimate_parasitics -placement
                    continue
                }
            }
            if {$offset > -$tolerance || $count == $max_buffers} {
                break
            }
            set name [string map {/ _ . _ [ _ ] _} [get_full_name $pin]]_balance
            set inserted [insert_buffer -buffer_cell $buffer -load_pins $pin \
                              -buffer_name $name -net_name $name]
            set_dont_touch $inserted
            estimate_parasitics -placement
            incr added
        }
        set count [expr {$count - $lifts}]
        puts [format "clock balance: %s latency %.1f offset %.1f ps after %d buffers and %d lifts" \
                  [get_full_name $pin] $latency $offset $count $lifts]
        if {$offset < -$tolerance} {
            puts "clock balance: [get_full_name $pin] stays [format %.1f $offset] ps early"
            incr faults
        } elseif {$offset > $tolerance} {
            puts "clock balance: [get_full_name $pin] is [format %.1f $offset] ps late"
        }
    }
    puts "clock balance: $added buffers"
    return $faults
}

# Block register arrivals

# Arrival of each hardened block's registers at the slow corner: its clock
# pin's arrival plus the latency that its view gives at the pin's
# transition.
proc block_register_arrival {pin views} {
    set master_name [get_property [get_property $pin instance] ref_name]
    set slew [get_property $pin slew_max_rise]
    return [expr {[get_property $pin arrival_max_rise] +
                  [view_clock_latency [dict get $views $master_name] [get_property $pin name] $slew]}]
}

proc block_clock_pins {views} {
    register_arrivals clock_pins
    set pins {}
    foreach pin $clock_pins {
        if {[dict exists $views [get_property [get_property $pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc write_block_arrivals {views file} {
    set out [open $file w]
    foreach pin [block_clock_pins $views] {
        puts $out [format "%s\t%.2f" [get_full_name $pin] [block_register_arrival $pin $views]]
    }
    close $out
}

# Slowest edge at a pin, rising or falling
proc pin_edge {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Each block's registers are brought back to the arrival that a saved file
# gives them (write_block_arrivals), within the tolerance where the cells
# allow. Every pairing of a buffer in front of the pin (none, or one of the
# buffer cells) with a size of the leaf buffer that drives the pin alone
# (one of the leaf cells) is tried and undone. Of the pairings that keep the
# pin's edge within the edge limit, the one that leaves the pin nearest its
# aim is kept; if none does, the one with the fastest edge.
proc match_block_arrivals {views file leaf_cells cells tolerance edge_limit} {
    set aims [dict create]
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
        lassign [split $line \t] name arrival
        dict set aims $name $arrival
    }
    close $in
    set db [ord::get_db]
    set added 0
    foreach pin [block_clock_pins $views] {
        set pin_name [get_full_name $pin]
        if {![dict exists $aims $pin_name]} {
            error "clock balance: no saved arrival for $pin_name in $file"
        }
        set aim [dict get $aims $pin_name]
        set gap [expr {$aim - [block_register_arrival $pin $views]}]
        set name [string map {/ _ . _ [ _ ] _} $pin_name]_match
        set edge [pin_edge $pin]
        set leaf [dedicated_driver $pin]
        if {(abs($gap) <= $tolerance && $edge <= $edge_limit) || $leaf eq ""} {
            puts [format "clock balance: %s registers %.1f ps from their saved arrival, edge %.1f ps, left as they are" \
                      $pin_name [expr {-$gap}] $edge]
            continue
        }
        set touch [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        set original [[$leaf getMaster] getName]
        set best [list "" $original $gap $edge]
        foreach buffer_cell [concat [list ""] $cells] {
            if {$buffer_cell ne ""} {
                set inserted [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                                  -buffer_name $name -net_name $name]
                place_beside_driver $inserted
            }
            foreach leaf_cell $leaf_cells {
                $leaf swapMaster [$db findMaster $leaf_cell]
                estimate_parasitics -placement
                set trial [expr {$aim - [block_register_arrival $pin $views]}]
                set trial_edge [pin_edge $pin]
                set best_edge [lindex $best 3]
                if {$best_edge > $edge_limit ? $trial_edge < $best_edge
                        : $trial_edge <= $edge_limit && abs($trial) < abs([lindex $best 2])} {
                    set best [list $buffer_cell $leaf_cell $trial $trial_edge]
                }
            }
            $leaf swapMaster [$db findMaster $original]
            if {$buffer_cell ne ""} {
                remove_inserted_buffer $inserted $pin
            }
        }
        lassign $best buffer_cell leaf_cell
        $leaf swapMaster [$db findMaster $leaf_cell]
        $leaf setDoNotTouch $touch
        if {$buffer_cell ne ""} {
            set inserted [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                              -buffer_name $name -net_name $name]
            place_beside_driver $inserted
            set_dont_touch $inserted
            incr added
        }
        estimate_parasitics -placement
        set gap [expr {$aim - [block_register_arrival $pin $views]}]
        set edge [pin_edge $pin]
        puts [format "clock balance: %s registers %.1f ps from their saved arrival, edge %.1f ps, leaf %s %s to %s, %s" \
                  $pin_name [expr {-$gap}] $edge [$leaf getName] $original $leaf_cell \
                  [expr {$buffer_cell eq "" ? "no buffer" : "$buffer_cell in front"}]]
        if {abs($gap) > $tolerance} {
            puts "clock balance: $pin_name stays [format %.1f [expr {-$gap}]] ps off its saved arrival"
        }
        if {$edge > $edge_limit} {
            puts "clock balance: $pin_name keeps a [format %.1f $edge] ps edge, over the [format %.1f $edge_limit] ps limit"
        }
    }
    puts "clock balance: $added buffers to match saved block arrivals"
}

# The buffer that drives a pin's net with no other load, if any
proc dedicated_driver {pin} {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin name]]
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] findITerm A] ne "NULL"} {
            return [$other getInst]
        }
    }
    return ""
}

# A buffer in front of a block pin is put where legalization would take
# it, beside the cell that drives it, since the pin itself lies inside the
# block and the wire to the pin counts
proc place_beside_driver {inserted} {
    set block [ord::get_db_block]
    set buffer [$block findInst [get_name $inserted]]
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            place_beside [$buffer getName] [[$iterm getInst] getName]
            return
        }
    }
}

# A buffer that insert_buffer put in front of a pin is taken out again
proc remove_inserted_buffer {inserted pin} {
    set block [ord::get_db_block]
    set buffer [$block findInst [get_name $inserted]]
    set source [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin name]]
    $iterm disconnect
    $iterm connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
}

# Pins behind clock gates

# Each macro's clock pins behind gates are set through the branch buffer
# ahead of its gates (hang_clock_gates), by its later pin: an early macro
# gets buffers in front of its branch, one at a time. The gates' own root
# comes straight from the clock port, so a late macro is only reported and
# an early one that stays early counts as a fault.
proc balance_gated_clocks {advances buffer tolerance max_buffers} {
    set branches [dict create]
    foreach pin [gated_clock_pins] {
        dict lappend branches [clock_branch_of $pin] $pin
    }
    set arrivals [register_arrivals]
    set faults 0
    set added 0
    dict for {branch pins} $branches {
        for {set count 0} {1} {incr count} {
            set offset [gated_offset $pins $advances $arrivals]
            if {$offset > -$tolerance || $count == $max_buffers} {
                break
            }
            set name [$branch getName]_balance
            $branch setDoNotTouch 0
            set_dont_touch [insert_buffer -buffer_cell $buffer -load_pins [get_pins [$branch getName]/A] \
                                -buffer_name $name -net_name $name]
            $branch setDoNotTouch 1
            estimate_parasitics -placement
            incr added
        }
        puts [format "clock balance: %s offset %.1f ps after %d buffers" [$branch getName] $offset $count]
        if {$offset < -$tolerance} {
            puts "clock balance: [$branch getName] stays [format %.1f $offset] ps early"
            incr faults
        } elseif {$offset > $tolerance} {
            puts "clock balance: [$branch getName] is [format %.1f $offset] ps late"
        }
    }
    puts "clock balance: $added buffers ahead of [dict size $branches] gate branches"
    return $faults
}

proc gated_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[clock_branch_of $pin] ne ""} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Offset of the latest of a branch's macro clock pins from its aim, late
# positive
proc gated_offset {pins advances arrivals} {
    set offset ""
    foreach pin $pins {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set master_name [get_property [get_property $pin instance] ref_name]
        set target [mean [dict get $arrivals $clock]]
        if {[dict exists $advances $master_name]} {
            set target [expr {$target - [dict get $advances $master_name]}]
        }
        set pin_offset [expr {[get_property $pin arrival_max_rise] - $target}]
        if {$offset eq "" || $pin_offset > $offset} {
            set offset $pin_offset
        }
    }
    return $offset
}

# Clock entry

# One buffer beside the clock pin is the port net's only load, so that the
# pin loads its user's clock tree with one buffer input and a short wire.
# It takes the place of the tree's first stage: the tree builder's root
# buffer, which drives the tree's first level alone, is removed and the
# entry buffer drives that level. The pin is found by query; the buffer is
# put on the row nearest the pin's height, at the core's edge nearest the
# pin, and the stage's detailed placement then moves it to the nearest free
# sites. Returns the entry net, from which the gate branch is hung as well.
proc insert_clock_entry {cell} {
    set block [ord::get_db_block]
    set port [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "clock entry: the $port net has [llength $loads] loads before the entry, the tree's root alone expected"
    }
    set root [[lindex $loads 0] getInst]
    if {[$root findITerm A] eq "NULL" || [$root findITerm Y] eq "NULL"} {
        error "clock entry: the $port net drives [$root getName], no buffer"
    }

    # The root's loads move to the port net; the entry buffer is then
    # inserted on it and drives them.
    set root_net [[$root findITerm Y] getNet]
    set moved {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $port_net
    }
    set root_name [$root getName]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    set entry [insert_buffer -buffer_cell $cell -net [$port_net getName] \
                   -buffer_name ${port}_entry -net_name ${port}_entry]
    set entry_inst [$block findInst [get_name $entry]]
    set ::clock_entry_name [$entry_inst getName]

    # Position: the row site nearest the pin's centre
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [$row getSpacing]
        set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - $width)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        set distance [expr {abs($x - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$row_box yMin] [$row getOrient]]
        }
    }
    lassign $best -> x row_y orient
    $entry_inst setOrient $orient
    $entry_inst setLocation $x $row_y
    $entry_inst setPlacementStatus PLACED
    set_dont_touch $entry

    set entry_net [[$entry_inst findITerm Y] getNet]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "clock entry: %s (%s) put at %.3f %.3f um, pin at %.3f %.3f um, in place of %s, drives %d pins" \
              [$entry_inst getName] $cell [expr {$x / $um}] [expr {$row_y / $um}] \
              [expr {$pin_x / $um}] [expr {$pin_y / $um}] $root_name \
              [expr {[llength [$entry_net getITerms]] - 1}]]
    return $entry_net
}

# The register tree's first level, the entry net's load, is made a cell
# stronger so that it takes back part of the entry's delay
proc resize_entry_loads {entry_net cell} {
    set master [[ord::get_db] findMaster $cell]
    foreach iterm [$entry_net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            puts "clock entry: [$inst getName] resized from [[$inst getMaster] getName] to $cell"
            $inst swapMaster $master
        }
    }
}

# Position of the entry buffer after legalization, and its distance from
# the pin
proc report_clock_entry {} {
    set block [ord::get_db_block]
    set port [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "clock entry: the $port net has [llength $loads] loads, one expected"
    }
    set entry [[lindex $loads 0] getInst]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set box [$entry getBBox]
    set pin [$bterm getBBox]
    set distance [expr {(abs([$box xMin] - [$pin xMax]) + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / $um}]
    puts [format "clock entry: %s (%s) at %.3f %.3f um, %.2f um from the pin, the %s net's only load" \
              [$entry getName] [[$entry getMaster] getName] [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
              $distance $port]
}

# An instance moved beside another, on its row and to its right; the
# stage's detailed placement legalizes it
proc place_beside {name anchor_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set anchor [$block findInst $anchor_name]
    set box [$anchor getBBox]
    $inst setOrient [$anchor getOrient]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Clock gates

# The gates hang on a branch of their own from the clock port: a root buffer
# at their centre drives a branch buffer beside each macro's gates. Hung on
# the register tree instead, each branch loaded the upper levels and
# delayed the registers by about 30 ps. A level with a clock entry hangs
# the branch buffers on the entry's net, with no root buffer (an empty
# root_buffer): the entry buffer is the branch's root, and its delay takes
# the place of the root's.
proc hang_clock_gates {gates root_buffer buffer {source_net ""}} {
    set block [ord::get_db_block]
    set clock_pins {}
    set groups [dict create]
    if {$source_net eq ""} {
        set port [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
        set source_net [[$block findBTerm $port] getNet]
    }
    foreach gate $gates {
        $gate setDoNotTouch 0
        [$gate findITerm CLK] connect $source_net
        lappend clock_pins [get_pins [$gate getName]/CLK]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict lappend groups [[$iterm getInst] getName] $gate
            }
        }
    }
    if {$root_buffer ne ""} {
        set root [insert_buffer -buffer_cell $root_buffer -load_pins $clock_pins \
                      -buffer_name gate_clock_root -net_name gate_clock_root]
        set_dont_touch $root
    }

    if {$buffer ne ""} {
        dict for {macro members} $groups {
            set name [string map {. _} $macro]_clock_branch
            set_dont_touch [insert_buffer -buffer_cell $buffer \
                                -load_pins [lmap gate $members {get_pins [$gate getName]/CLK}] \
                                -buffer_name $name -net_name $name]
        }
    }
    foreach gate $gates {
        $gate setDoNotTouch 1
    }
    puts "clock tree: [llength $gates] clock gates hung on\
          [expr {$buffer ne "" ? [dict size $groups] : 1}] branches, root [expr {$root_buffer ne "" ? $root_buffer : "none"}]"
    return [expr {$root_buffer ne "" ? [get_name $root] : ""}]
}

# The branch buffer ahead of the clock gate that drives a macro clock pin
proc clock_branch_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin name]] getNet]
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[$gate getMaster] getName]]} {
            foreach input [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$input getIoType] eq "OUTPUT"} {
                    return [$input getInst]
                }
            }
        }
    }
    return ""
}


# A late pin whose leaf buffer drives it alone is made earlier by one level
# of the tree: the leaf buffer, which stays beside the pin, is driven from
# the net that drives its parent. Returns the leaf's input and its former
# net, for undo_clock_lift, or nothing.
proc lift_clock_leaf {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin name]] getNet]
    set leaf [clock_driver $net]
    if {$leaf eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    set leaf_input [$leaf findITerm A]
    set former [$leaf_input getNet]
    set parent [clock_driver $former]
    if {$parent eq ""} {
        return ""
    }
    set upper [[$parent findITerm A] getNet]
    $leaf_input disconnect
    $leaf_input connect $upper
    return [list $leaf_input $former]
}

proc undo_clock_lift {lifted} {
    lassign $lifted leaf_input former
    $leaf_input disconnect
    $leaf_input connect $former
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match clkbuf* [$driver getName]] && [$driver findITerm A] ne "NULL"} {
                return $driver
            }
        }
    }
    return ""
}

# Clock roots

# Clocks that one tester clock drives in shift mode must reach their
# registers together there, or the paths between them miss hold, which no
# functional hold repair sees. The clock with the shorter tree gets buffers
# after its port, one at a time, while the next buffer, judged by the delay
# that the last one added, brings its registers' mean arrival nearer to the
# other's. Coarse buffers come first and fine ones finish. Left 14 ps early,
# the paths into the other clock missed hold by 3 ps, and left 20 ps late,
# its scan inputs missed by 30 ps. A clock that ends more than the
# tolerance off counts as a fault.
proc balance_clock_roots {early_clock late_clock buffers tolerance max_buffers} {
    set root [get_full_name [get_nets -of_objects [get_ports $early_clock]]]
    set count 0
    foreach buffer $buffers {
        set step ""
        set previous ""
        while {1} {
            set arrivals [register_arrivals]
            set gap [expr {[mean [dict get $arrivals $late_clock]] - [mean [dict get $arrivals $early_clock]]}]
            if {$previous ne ""} {
                set step [expr {$previous - $gap}]
            }
            if {$count == $max_buffers || $gap <= 0 || ($step ne "" && $gap < $step / 2.0)} {
                break
            }
            set name ${early_clock}_delay
            set inserted [insert_buffer -buffer_cell $buffer -net $root -buffer_name $name -net_name $name]
            set_dont_touch $inserted
            estimate_parasitics -placement
            set previous $gap
            incr count
        }
    }
    puts [format "clock balance: %s %.1f ps before %s after %d buffers" $early_clock $gap $late_clock $count]
    return [expr {abs($gap) > $tolerance}]
}
