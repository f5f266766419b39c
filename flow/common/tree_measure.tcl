# ----------------------------------------------------------------------------
# tree_measure.tcl
# Clock arrivals and boundary slack of a level's tree stage, one corner
# ----------------------------------------------------------------------------

# Reads a saved database at one corner (MEASURE_CORNER, SS or FF) in one mode
# (MEASURE_MODE, with that mode's constraints in SDC), with parasitics
# estimated from placement as the tree stage's repair saw them, or those of
# MEASURE_SPEF, and writes
# one line a figure to MEASURE_OUT: figure, value in ps. One corner a session,
# since with two loaded a block's fast view can take the slow arcs.
#
# Figures:
#   reg_min, reg_mean, reg_max    late arrival at the level's own registers
#   regfile_min, regfile_max      late arrival at the register file clock pins
#   block_pin.INST                late arrival at a partition's clock pin
#   block_slew.INST               transition there
#   block_reg.INST                that plus the partition view's latency
#   setup.GROUP, hold.GROUP       worst slack of the paths of a boundary group

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/balance.tcl

set corner $::env(MEASURE_CORNER)
set mode   $::env(MEASURE_MODE)

read_libraries [list [list $corner ""]]
read_db $::env(MEASURE_DB)
set ::clock_tree_built 1

# A partition's clock pin gets one stated edge at each corner, whatever its
# constraints give it, so that layouts are compared from the pin with the
# same edge and without a driving cell's delay: 40 ps at SS and 22 ps at FF,
# about what run R22's top delivered at the pins (35.4 to 56.6 ps and 19.3 to
# 31.2 ps). The other inputs keep the constraints' driving cell.
set partition [expr {[llength [get_cells -quiet {u_port0 u_port1 u_port2 u_port3}]] != 4}]
if {$partition} {
    read_constraints $::env(SDC) {set_driving_cell}
    set clock_ports [get_ports clk]
    set driven {}
    foreach port [all_inputs] {
        if {[get_name $port] ne "clk"} {
            lappend driven $port
        }
    }
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
    set_input_transition [dict get {SS 40.0 FF 22.0} $corner] $clock_ports
} else {
    read_constraints $::env(SDC)
}
set_propagated_clock [all_clocks]
set_wire_values

# A final layout is read with the sign-off's extracted parasitics where
# MEASURE_SPEF names them (CORNER stands for the corner)
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    read_spef [string map [list CORNER $corner] $::env(MEASURE_SPEF)]
} else {
    estimate_parasitics -placement
}

set out [open $::env(MEASURE_OUT) w]
proc figure {name value} {
    global out
    if {$value eq ""} {
        puts $out [format "%s\tnone" $name]
    } else {
        puts $out [format "%s\t%.1f" $name $value]
    }
}

# Own registers and macro clock pins, late arrival at this corner

set arrivals [register_arrivals clock_pins]
set clock [get_name [get_clocks clk]]
set regs [dict get $arrivals $clock]
figure reg_min  [tcl::mathfunc::min {*}$regs]
figure reg_mean [mean $regs]
figure reg_max  [tcl::mathfunc::max {*}$regs]

set regfile {}
foreach pin $clock_pins {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {$master eq "fakeregfile_64x64"} {
        lappend regfile [get_property $pin arrival_max_rise]
    } elseif {$master eq "msrx_port"} {
        set name [get_full_name $inst]
        set slew [get_property $pin slew_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        set view [string map [list _SS.lib _$corner.lib] [lindex $::env(BLOCK_LIBS) 0]]
        figure block_pin.$name  $arrival
        figure block_slew.$name $slew
        figure block_reg.$name  [expr {$arrival + [view_clock_latency $view [get_property $pin name] $slew]}]
    }
}
if {[llength $regfile]} {
    figure regfile_min [tcl::mathfunc::min {*}$regfile]
    figure regfile_max [tcl::mathfunc::max {*}$regfile]
}

# Boundary groups: paths through the partition's ports, named from the
# partition's side. At the top they are the partition pins of all four
# instances; the bus write data hold is the top's own.

if {!$partition} {
    proc boundary {names} {
        set pins {}
        foreach name $names {
            lappend pins {*}[get_pins -quiet u_port*/$name]
        }
        return $pins
    }
} else {
    proc boundary {names} {
        return [get_ports -quiet $names]
    }
}
set groups {
    desc_ready    {desc_ready}
    head_in       {mac_head_valid mac_head_data[*]}
    head_ready    {mac_head_ready}
    verdict_in    {vrd_valid vrd_data[*]}
    engine_out    {desc_valid desc_data[*] vrd_ready res_valid res_accept}
    counter_out   {cnt_valid cnt_sa[*] cnt_ok}
    counter_in    {cnt_credit}
    table_in      {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
    table_out     {cfg_done cfg_error cfg_rdata[*]}
}
foreach {group names} $groups {
    set pins [boundary $names]
    if {![llength $pins]} {
        error "tree measure: group $group matches no pin"
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
        set slack ""
        if {[llength $ends]} {
            set slack [get_property [lindex $ends 0] slack]
        }
        figure $check.$group $slack
    }
}
set bus [get_ports -quiet ahb_hwdata*]
if {[llength $bus]} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -from $bus -group_path_count 1 -sort_by_slack]
        figure $check.bus_write_data [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
    }
}
close $out
puts "tree measure: $mode $corner written to $::env(MEASURE_OUT)"
