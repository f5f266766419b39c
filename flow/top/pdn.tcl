# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, rails to the M9 bump mesh
# ----------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl

# Core grid

# Rails, M5 and M6 straps as in the partition, cut away over the
# partitions, and M7 straps every 10.8 um over the top's own rows. M8 and M9
# are given to the supply: pairs of 1.8 um straps at the 1.0 um spacing that
# wide metal needs, every 5.6 um, under the 2.0 um width limit of both
# layers. With the partitions drawing 90 mW each, the 1.6 um straps every
# 25 um of the first layout dropped 17% to the bumps.
define_core_grid M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0 -pitch 5.6  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0 -pitch 5.6  -offset 2.0
# The default via arrays break the V6 and V8 spacing rules, hence the pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.5

# Partition and memory grids

# Each partition gets its own M7 straps, placed from its origin, so that
# they cross its M6 supply pins in every copy (flow/common/pdn.tcl). The
# counter memories' M4 rails meet the M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells msrx_port \
    -orient {R0} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $partition_strap_width \
    -spacing $partition_strap_spacing -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Bump sites

# Bumps stand in rows 50 um apart, VDD and VSS alternating every 25 um
# along a row, so that each rail has a bump every 50 um. Each bump's pad is
# 16 um square and centred on the nearest M9 strap of its rail; it feeds the
# three straps of that rail under it. The list gives points every 2 um along
# those straps, which is how the grid's drop analysis takes the pad.
set bump_pad     16.0
set bump_row     50.0
set bump_spacing 25.0

proc rail_straps {net_name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {[$wire xMin] / double($units)}] [expr {[$wire yMin] / double($units)}] \
                                 [expr {[$wire xMax] / double($units)}] [expr {[$wire yMax] / double($units)}]]
        }
    }
    return $straps
}

# The die is the L of the floorplan: the notch above and right of
# (notch_x, notch_y) is outside.
proc inside_die {x_low y_low x_high y_high} {
    global die_width die_height notch_x notch_y
    if {$x_low < 0 || $y_low < 0 || $x_high > $die_width || $y_high > $die_height} {
        return 0
    }
    return [expr {$x_high <= $notch_x || $y_high <= $notch_y}]
}

proc write_bump_sites {file} {
    global bump_pad bump_row bump_spacing die_width die_height
    set half [expr {$bump_pad / 2.0}]
    set sites [open $file w]
    foreach net_name {VDD VSS} {
        set straps($net_name) [rail_straps $net_name]
        set centers($net_name) [lsort -real -unique [lmap strap $straps($net_name) \
            {expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0}}]]
    }
    set columns [expr {int(($die_width - $bump_pad) / $bump_spacing) + 1}]
    set first_x [expr {($die_width - ($columns - 1) * $bump_spacing) / 2.0}]
    for {set y [expr {$bump_row / 2.0}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_row}]} {
        for {set column 0} {$column < $columns} {incr column} {
            set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
            set target [expr {$first_x + $column * $bump_spacing}]
            set x [lindex $centers($net_name) 0]
            foreach center $centers($net_name) {
                if {abs($center - $target) < abs($x - $target)} {
                    set x $center
                }
            }
            if {![inside_die [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
                continue
            }
            foreach strap $straps($net_name) {
                lassign $strap x_low y_low x_high y_high
                set middle [expr {($x_low + $x_high) / 2.0}]
                if {abs($middle - $x) > $half || $y_low > $y - $half || $y_high < $y + $half} {
                    continue
                }
                for {set point [expr {$y - $half + 1.0}]} {$point < $y + $half} {set point [expr {$point + 2.0}]} {
                    puts $sites [format "%s M9 %.3f %.3f" $net_name $middle $point]
                }
            }
        }
    }
    close $sites
}
