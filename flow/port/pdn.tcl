# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid, M1 to M6
# ----------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl

# Core grid

# The M6 straps carry the supply pins, which the top reaches from its M7
# straps.
# The core straps stand at half the common pitch in the partition: at 5.4 um
# the M1 and M2 rails between them dropped 1.1% under the dense logic
# between the window stacks.
define_core_grid M6 2.7

# Macro grid

# The register files bring horizontal M4 rails. The window stacks draw most
# of the partition's current through them, and with the core's M5 straps
# alone (5.4 um apart) the drop at the stacks was 1.5% against the 1.0%
# share, so each macro gets its own M5 straps every 1.35 um, joined to the
# M4 rails below and the core's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply pins

# Each pin is the piece of an M6 strap under one of the top's M7 straps, so
# the top's drop analysis draws the partition's current at the crossings,
# where the vias are, and not at one point of each strap.
proc cut_supply_pins {} {
    global partition_strap_width partition_strap_spacing partition_strap_pitch partition_strap_offset
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set half  [expr {$partition_strap_width / 2.0 + 0.05}]
    foreach net_name {VSS VDD} shift {0.0 1.0} {
        set bterm  [$block findBTerm $net_name]
        set first  [expr {$partition_strap_offset + $shift * ($partition_strap_width + $partition_strap_spacing)}]
        set straps {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $pin
        }
        set count 0
        foreach strap $straps {
            lassign $strap x_low y_low x_high y_high
            for {set center $first} {($center + $half) * $units <= $x_high} \
                {set center [expr {$center + $partition_strap_pitch}]} {
                set left  [expr {round(($center - $half) * $units)}]
                set right [expr {round(($center + $half) * $units)}]
                if {$left < $x_low} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] $left $y_low $right $y_high
                $pin setPlacementStatus FIRM
                incr count
            }
        }
        if {$count == 0} {
            error "no supply pin of $net_name lies under the top's M7 straps"
        }
        puts "supply pins: $count for $net_name"
    }
}
cut_supply_pins
