# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of a level for its user
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/setup.tcl

set stage   $::env(VIEW_STAGE)
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)/views
file mkdir $out_dir

set design $::env(DESIGN)

read_technology
read_corner $corner
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty [string map [list _SS.lib _$corner.lib] $lib]
    }
}
read_db $::env(OUT_DIR)/$stage/$stage.odb

# Abstract

# Every layer the level uses is blocked over its whole area, so its user
# routes around it and reaches only the edge pins.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# The abstract blocks the die's bounding box. For an L-shaped die the
# obstructions are cut to the die's own rectangles, so that the user can place
# other blocks in the notch.
proc die_rectangles {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set slabs {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $from x1 y1
            lassign $to x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
                lappend crossings $x1
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend slabs [list $left $bottom $right $top]
        }
    }
    return $slabs
}

set block [ord::get_db_block]
if {![[$block getDieAreaPolygon] isRect]} {
    set units [$block getDefUnits]
    set die   [$block getDieArea]
    set whole [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($units)}] \
        [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] \
        [expr {[$die yMax] / double($units)}]]
    set parts {}
    foreach rectangle [die_rectangles $block] {
        lappend parts "RECT  [join [lmap value $rectangle {format %g [expr {$value / double($units)}]}]] ;"
    }
    set channel [open $out_dir/$design.lef]
    set lines [split [read $channel] \n]
    close $channel
    set in_obstruction 0
    set kept {}
    set cut 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
        }
        if {$in_obstruction && [string trim $line] eq $whole} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            foreach part $parts {
                lappend kept $indent$part
            }
            incr cut
            continue
        }
        lappend kept $line
    }
    if {!$cut} {
        error "abstract of an L-shaped die: no obstruction over the whole die to cut"
    }
    set channel [open $out_dir/$design.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "views: $cut obstructions cut to [llength $parts] rectangles of the die"
}

# Timing view

# The view is read without the SDC's driving cells, or the clock port's
# driver would be counted into every arc.
source $flow_dir/common/checks.tcl
set tree_built [expr {$stage ni {1_floorplan 2_place}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC) {set_driving_cell}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_wire_values
if {$stage in {4_route 5_finish 6_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
