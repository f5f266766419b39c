# ----------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and timing repair at SS
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl

set in_dir  $::env(OUT_DIR)/1_floorplan
set out_dir $::env(OUT_DIR)/2_place
file mkdir $out_dir

# Design

read_libraries
read_db $in_dir/1_floorplan.odb
read_constraints $::env(SDC)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement

global_placement -density $density -skip_io

# Clock gates at their macros

# Each gate drives one macro clock pin, so it stands beside that pin, just
# outside the macro's halo, and stays there. The gates keep the cell that
# the RTL gives them.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} {
        continue
    }
    set pin_box   [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set units     [[ord::get_db_block] getDefUnits]
    set gap       [expr {round($macro_halo * $units)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $gap - [[$inst getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $inst setLocation $x [$pin_box yMin]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
    lappend gates $inst
}
if {[llength $gates]} {
    detailed_placement
    foreach inst $gates {
        $inst setPlacementStatus LOCKED
    }
    puts "placement: [llength $gates] clock gates placed at their macro clock pins"
}

# Scan chains

scan_stitch scan_in scan_out $scan_bits 600 $sync_first_stage $out_dir/scan_chains.txt

# Timing-driven placement

global_placement -density $density -skip_io -incremental -timing_driven
estimate_parasitics -placement

# Repair at SS

# scan_en reaches every flop; a fanout bound of 24 gives it a buffer tree.
set_max_fanout 24 [current_design]

# The output buffers are kept at their size: repair would shrink them to
# the partition's own slack and hand the top a weak driver.
if {$output_buffer ne ""} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_buffer
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    }
}

# Tie cells at the macros

# Repair gives each load of a tie cell a tie cell of its own, which at the
# register files' write masks (64 pins each) costs a cell a pin. Each macro
# instead gets one tie cell beside its pins, and the net is kept whole: a
# constant has no slew, and the tie cells have no load limit.
set block [ord::get_db_block]
set split 0
foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set macro_pins [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
            dict lappend macro_pins [$inst getName] $iterm
        }
    }
    dict for {macro_name pins} $macro_pins {
        set macro [$block findInst $macro_name]
        set macro_box [$macro getBBox]
        set gap 0
        if {[$macro getHalo] ne "NULL"} {
            set gap [[$macro getHalo] xMin]
        }
        set ys [lsort -integer [lmap iterm $pins {[$iterm getBBox] yMin}]]
        set pin_box [[lindex $pins 0] getBBox]
        set master [$tie getMaster]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        set name    [string tolower [regsub {x\d.*} [$master getName] {}]]_[string map {. _ / _} $macro_name]
        set new_tie [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $new_net
        }
        $new_tie setLocation $x [lindex $ys [expr {[llength $ys] / 2}]]
        $new_tie setPlacementStatus PLACED
        set_dont_touch [get_nets ${name}_net]
        incr split
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
if {$split} {
    global_connect
    puts "placement: $split tie cells at macro pins"
}

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Reports

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

set faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 2_place
if {$faults} {
    error "placement: $faults faults"
}
