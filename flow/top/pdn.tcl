# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, rails to the M9 bump mesh
# ----------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl

# Core grid

# Rails, M5 and M6 straps as in the partition, cut away over the
# partitions. M7 straps every 10.8 um cross the top's M6 straps and the
# partitions' M6 supply pins. M8 and M9 form the mesh that the bumps feed,
# each rail 1.6 um wide every 25 um, so every second M9 strap of a rail
# runs under a column of its bumps.
define_core_grid M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6 -pitch 25.0 -offset 6.0
# The default via arrays break the V6 and V8 spacing rules, hence the pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition and memory grids

# The partitions' M6 supply pins meet the M7 straps; the counter memories'
# M4 rails meet the M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells msrx_port \
    -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Bump sites

# Each rail's bumps stand 50 um apart on every second M9 strap of that rail,
# VSS offset by 25 um in y from VDD, and only where the strap lies in the
# die. The list is the supply feed for the grid's drop analysis.
proc write_bump_sites {file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set sites [open $file w]
    foreach net_name {VDD VSS} y_first {25.0 50.0} {
        set columns {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
                                     [expr {[$wire yMin] / double($units)}] \
                                     [expr {[$wire yMax] / double($units)}]]
            }
        }
        set index 0
        foreach column [lsort -real -index 0 -unique $columns] {
            lassign $column x y_low y_high
            if {$index % 2 == 0} {
                for {set y $y_first} {$y <= $y_high} {set y [expr {$y + 50.0}]} {
                    if {$y >= $y_low} {
                        puts $sites [format "%s M9 %.3f %.3f" $net_name $x $y]
                    }
                }
            }
            incr index
        }
    }
    close $sites
}
