# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and location-based chain stitching
# ----------------------------------------------------------------------------

# Flop swap

# Each DFFHQN flop becomes the SDFH of the same drive and Vt. The masters
# differ in pin count, so the flop is rebuilt under its own name with D, CLK
# and QN kept and SE on the scan enable; SI is left for the stitching.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "scan enable net $scan_enable not found"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }

        set name   [$inst getName]
        set nets   [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Clock domain of a flop

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Chain order

# The scan pins of a level sit together, so each chain is a wedge of the
# domain's flops seen from the pins: it runs out along one half of the wedge
# and back along the other, in serpentine rings 2.16 um (eight rows) deep.
# Both ends of every chain then lie next to its pins.
proc scan_order {flops chain_count pin_x pin_y} {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list $inst [expr {atan2($y - $pin_y, $x - $pin_x)}] \
                            [expr {hypot($x - $pin_x, $y - $pin_y)}]]
    }
    set points [lsort -real -index 1 $points]

    set ring [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set total  [llength $points]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set wedge [lrange $points $first $last]
        set half  [expr {[llength $wedge] / 2}]
        set order [concat \
            [scan_rings [lrange $wedge 0 [expr {$half - 1}]] $ring 1] \
            [scan_rings [lrange $wedge $half end] $ring 0]]
        lappend chains $order
    }
    return $chains
}

# Walks points ring by ring, outward or inward, alternating the sweep.
proc scan_rings {points ring outward} {
    set rings [dict create]
    foreach point $points {
        dict lappend rings [expr {int([lindex $point 2] / $ring)}] $point
    }
    set keys [lsort -integer [dict keys $rings]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set order {}
    set forward 1
    foreach key $keys {
        set sorted [lsort -real -index 1 [dict get $rings $key]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach point $sorted {
            lappend order [lindex $point 0]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# Chain stitching

# Stitches every scan flop into chains of at most max_length flops, one clock
# per chain, between the given port bits; scan_choose_last picks each end.
# The chain list goes to report_file for the shift bench. SDFH has only QN,
# so each flop inverts the shifted data.
proc scan_stitch {in_port out_port bits max_length no_last_pattern report_file} {
    set block [ord::get_db_block]

    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set root ""
        if {$clock_net ne "NULL"} {
            set root [scan_clock_root $clock_net]
        }
        if {$root eq ""} {
            error "scan flop [$inst getName] has no clock from a port"
        }
        dict lappend domains $root $inst
    }

    # Chains per clock: the fewest that keep each under the length limit,
    # then the spare chains to the clocks with the longest chains.
    set counts [dict create]
    set used 0
    dict for {clock flops} $domains {
        set count [expr {([llength $flops] + $max_length - 1) / $max_length}]
        dict set counts $clock $count
        incr used $count
    }
    if {$used > [llength $bits]} {
        error "scan needs $used chains, [llength $bits] ports given"
    }
    while {$used < [llength $bits]} {
        set longest ""
        set longest_length 0
        dict for {clock flops} $domains {
            set length [expr {double([llength $flops]) / [dict get $counts $clock]}]
            if {$length > $longest_length} {
                set longest $clock
                set longest_length $length
            }
        }
        dict incr counts $longest
        incr used
    }

    # Clocks take their port bits in order of size, the largest first, so
    # that a small bus clock's chain takes the last bit on every run.
    set sizes {}
    dict for {clock flops} $domains {
        lappend sizes [list $clock [llength $flops]]
    }
    set report [open $report_file w]
    set bit_index 0
    foreach size [lsort -integer -decreasing -index 1 $sizes] {
        set clock [lindex $size 0]
        set flops [dict get $domains $clock]
        set pin [scan_pin_location $block "$out_port\[[lindex $bits $bit_index]\]"]
        foreach chain [scan_order $flops [dict get $counts $clock] {*}$pin] {
            set bit [lindex $bits $bit_index]
            incr bit_index

            set chain [scan_choose_last $chain $no_last_pattern]

            set in_net [scan_port_net $block "$in_port\[$bit\]"]
            set previous $in_net
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $block $inst]
            }
            scan_drive_port $block "$out_port\[$bit\]" $previous

            puts $report "chain $bit clock $clock length [llength $chain] in $in_port\[$bit\] out $out_port\[$bit\]"
            foreach inst $chain {
                puts $report "  [$inst getName]"
            }
            puts "scan: chain $bit on $clock, [llength $chain] flops"
        }
    }
    close $report
}

# Chain end

# The last flop drives the scan output pin, so it must not be a
# synchronizer's first stage, and its QN should have few loads: a flop
# that fans out widely gets a buffer tree from repair, and the pin would
# hang deep in it. Of the last 50 flops, the one with the fewest loads
# (the latest on a tie) moves to the end.
proc scan_choose_last {chain no_last_pattern} {
    set length [llength $chain]
    set best ""
    for {set index [expr {$length - 1}]} {$index >= max(0, $length - 50)} {incr index -1} {
        set inst [lindex $chain $index]
        if {[string match $no_last_pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$best eq "" || $loads < $best_loads} {
            set best $index
            set best_loads $loads
        }
    }
    if {$best eq ""} {
        error "no flop near the end of a chain may end it"
    }
    return [concat [lreplace $chain $best $best] [list [lindex $chain $best]]]
}

# Port and net procedures

proc scan_pin_location {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port not found"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low: the tie cell is dropped once it drives
# nothing, and the port moves to the chain's last net.
proc scan_drive_port {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan port $port not found"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set drivers {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach inst $drivers {
                    if {[string match TIE* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

# Chain order by clock leaf

# Once the tree is built, each chain keeps its flops and ports but is
# ordered leaf by leaf, so that a scan input takes its data from a flop on
# the same leaf wherever the chain does not change leaf. Leaves follow the
# mean position of their flops in the placement order, and flops keep that
# order within a leaf, so the chain still runs out and back from its pins.
proc scan_restitch {chain_file no_last_pattern report_file} {
    set block [ord::get_db_block]
    set chains [scan_read_chains $block $chain_file]

    set report [open $report_file w]
    foreach {header flops} $chains {
        regexp {^chain (\d+)} $header -> bit
        set first_input [[lindex $flops 0] findITerm SI]
        set in_net [$first_input getNet]
        set last_output [[lindex $flops end] findITerm QN]

        set positions [dict create]
        set index 0
        foreach inst $flops {
            dict lappend positions [[$inst findITerm CLK] getNet] $index
            incr index
        }
        set leaves {}
        dict for {leaf indices} $positions {
            lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $indices]
        }
        set order {}
        foreach leaf [lsort -real -index 1 $leaves] {
            foreach index [lindex $leaf 2] {
                lappend order [lindex $flops $index]
            }
        }
        set order [scan_choose_last $order $no_last_pattern]

        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set out_loads [scan_chain_out_loads $block [$last_output getNet] $bit]
        set previous $in_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
        }
        foreach load $out_loads {
            set buffer [$load getInst]
            set kept [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            $load disconnect
            $load connect $previous
            $buffer setDoNotTouch $kept
        }
        scan_drop_unused_nets $flops

        puts $report "[regsub {length \d+} $header "length [llength $order]"]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan: chain $bit restitched over [llength $leaves] clock leaves"
    }
    close $report
}

proc scan_read_chains {block chain_file} {
    set chains {}
    set header ""
    set flops {}
    set in [open $chain_file]
    while {[gets $in line] >= 0} {
        if {[string match chain* $line]} {
            if {$header ne ""} {
                lappend chains $header $flops
            }
            set header $line
            set flops {}
        } elseif {[string trim $line] ne ""} {
            set inst [$block findInst [string trim $line]]
            if {$inst eq "NULL"} {
                error "scan flop [string trim $line] not found"
            }
            lappend flops $inst
        }
    }
    close $in
    if {$header ne ""} {
        lappend chains $header $flops
    }
    return $chains
}

# The chain's last net reaches scan_out through the port buffer and any
# buffers that repair put before it. Walking back from the port, the first
# buffer input whose net has other loads, or is the flop's own net, moves
# to the new last flop. Repair may share a buffer of the last flop's output
# between that path and the logic, whose loads must stay on the old flop.
proc scan_chain_out_loads {block net bit} {
    set port "scan_out\[$bit\]"
    set current [[$block findBTerm $port] getNet]
    while {$current ne "NULL"} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Y"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set input_net [$input getNet]
        if {$input_net eq $net || [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] > 2} {
            return [list $input]
        }
        set current $input_net
    }
    error "$port: no buffer path from the chain's last flop"
}

# A net that scan made for a flop's output is dropped once it has no load.
proc scan_drop_unused_nets {flops} {
    foreach inst $flops {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || ![string match *_scan_q [$net getName]]} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            [$inst findITerm QN] disconnect
            odb::dbNet_destroy $net
        }
    }
}
