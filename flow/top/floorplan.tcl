# ----------------------------------------------------------------------------
# floorplan.tcl
# Top L outline, partitions, memories, pins, taps, scan flops and grid
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
read_netlist msrx_top

# Outline

# A 504 x 252 um rectangle less its upper right quarter, which the cipher
# engines take; the die and the core are both L-shaped polygons, with a
# 2.16 um ring for the pins. Sizes are derived in doc/floorplan.rst.
set die_width   504.0
set die_height  252.0
set notch_x     [expr {$die_width / 2}]
set notch_y     [expr {$die_height / 2}]
set core_margin 2.16
proc outline {inset} {
    global die_width die_height notch_x notch_y
    return [list $inset $inset \
                [expr {$die_width - $inset}] $inset \
                [expr {$die_width - $inset}] [expr {$notch_y - $inset}] \
                [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] \
                [expr {$notch_x - $inset}] [expr {$die_height - $inset}] \
                $inset [expr {$die_height - $inset}]]
}
initialize_floorplan -site asap7sc7p5t -die_area [outline 0] -core_area [outline $core_margin]
source $platform_dir/openRoad/make_tracks.tcl

# Macro positions

# Partitions: a row along the bottom edge above 4.32 um of port-buffer
# rows, port 3 flush with the right core edge, 5.4 um routing channels
# between them for the side pins. The halo below removes the channels' rows, which
# would be too short for taps.
set core_width      [expr {$die_width - 2 * $core_margin}]
set partition       [[find_macro u_port0] getMaster]
set partition_width [expr {double([$partition getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set buffer_strip    4.32
set channel         5.4
foreach port {0 1 2 3} {
    set x [expr {$core_width - (4 - $port) * $partition_width - (3 - $port) * $channel}]
    put_macro u_port$port $x $buffer_strip R0
}

# Counter memories near the inner corner: two stacks of four facing a
# 19.44 um channel of bank logic, and 17.28 um of rows between the right
# stack and the notch edge for the port-0 and port-1 descriptor buffers.
# Channels leave 14 um of rows inside the halos, so every row gets taps.
# Memories of a stack stand 2.16 um apart, the halos' width: abutted, the
# wires to the pins at the foot of one memory broke the M4 spacing to the
# one below.
set memory_width   16.72
set memory_pitch   23.76
set memory_channel 19.44
set notch_rows     17.28
set memory_y       [expr {$notch_y - $core_margin - 0.72}]
set right_stack_x  [expr {$notch_x - 2 * $core_margin - $notch_rows - $memory_width}]
set left_stack_x   [expr {$right_stack_x - $memory_channel - $memory_width}]
foreach bank {0 1 2 3 4 5 6 7} {
    set y [expr {$memory_y + ($bank % 4) * $memory_pitch}]
    if {$bank < 4} {
        put_macro *u_cnt_bank${bank}*u_sram*u_macro $left_stack_x $y MY
    } else {
        put_macro *u_cnt_bank${bank}*u_sram*u_macro $right_stack_x $y R0
    }
}

# Taps

# The 2.7 um side halo takes the rows out of the 5.4 um channels between
# partitions; 1.08 um above and below keeps the port-buffer strip.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.7 -halo_width_y 1.08

# Scan flops

scan_swap scan_en

# Power grid

source $flow_dir/top/pdn.tcl
file mkdir $out_dir
write_bump_sites $out_dir/bump_sites.txt

# Pins

# Pins are set one by one along their edge, on M5 for horizontal edges and
# M4 for vertical ones, on tracks at the given pitch, as a group centred on
# the given point of the edge. Each pin lies wholly inside the die, and
# every edge but the two at zero has the die below it or to its left. The
# router counts the notch as an obstruction, which the spacing table takes
# for wide metal, so a pin on a notch edge also stands off it by 0.096 um,
# over the 0.072 um that wide metal needs.
proc put_pins {patterns edge position center pitch} {
    global notch_x notch_y
    set names [port_names $patterns]
    set offset [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    set inset 0.096
    if {($edge eq "horizontal" && $position == $notch_y) || ($edge eq "vertical" && $position == $notch_x)} {
        set inset [expr {$inset + 0.096}]
    }
    set inside [expr {$position == 0 ? $inset : $position - $inset}]
    foreach name $names {
        set track [expr {floor($offset / 0.048) * 0.048 + 0.012}]
        if {$edge eq "horizontal"} {
            place_pin -pin_name $name -layer M5 -location [list $track $inside] -pin_size {0.024 0.192}
        } else {
            place_pin -pin_name $name -layer M4 -location [list $inside $track] -pin_size {0.192 0.024}
        }
        set offset [expr {$offset + $pitch}]
    }
}

proc macro_center_x {pattern} {
    set box [[find_macro $pattern] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Head buses below their partitions and the cipher links of ports 2 and 3
# above theirs, on the notch edge; ports 0 and 1 use the vertical notch
# edge and the bus the left edge, both beside the upper-left quarter.
# Clocks, reset and test take the inner end of the short arm's top edge,
# the point of that edge nearest to all four partitions' side pins.
foreach port {0 1 2 3} {
    put_pins [list mac${port}_head_*] horizontal 0 [macro_center_x u_port$port] 0.384
}
foreach port {2 3} {
    put_pins [list gcm${port}_*] horizontal $notch_y [macro_center_x u_port$port] 0.576
}
put_pins {gcm1_*} vertical $notch_x [expr {$notch_y + 20.0}] 0.192
put_pins {gcm0_*} vertical $notch_x [expr {$notch_y + 82.0}] 0.192
put_pins {ahb_*} vertical 0 [expr {$notch_y + 63.0}] 0.384
put_pins {clk hclk rst_n scan_*} horizontal $die_height [expr {$notch_x - 52.0}] 0.96

# Gates

finish_floorplan $out_dir
