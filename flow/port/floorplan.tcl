# ----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, macros, pins, taps, scan flops and grid
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
read_netlist msrx_port

# Outline

# Core 101.52 x 108.0 um (1880 sites by 400 rows), derived in
# doc/floorplan.rst. The 1.08 um ring outside the core keeps the edge pins
# clear of the grid's straps.
set core_width  101.52
set core_height 108.0
set core_margin 1.08
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro positions

set macro_width  8.36
set macro_height 28.0

# Lookup row: the key pair faces one channel and the policy pair another,
# each 16.2 um so that 14 um of rows remain between the halos. The outer
# macros sit flush with the core edges, and the hit select takes the
# 33.5 um between the pairs.
set head_height    11.88
set lookup_channel 16.2
set lookup_y       $head_height
set key0_x         0.0
set key1_x         [expr {$key0_x + $macro_width + $lookup_channel}]
set policy1_x      [expr {$core_width - $macro_width}]
set policy0_x      [expr {$policy1_x - $lookup_channel - $macro_width}]
put_macro *u_sc_lookup*u_key0*u_macro    $key0_x    $lookup_y MY
put_macro *u_sc_lookup*u_key1*u_macro    $key1_x    $lookup_y R0
put_macro *u_sc_lookup*u_policy0*u_macro $policy0_x $lookup_y MY
put_macro *u_sc_lookup*u_policy1*u_macro $policy1_x $lookup_y R0

# Window stacks: one stack of two banks above each lookup macro. Copy B's
# stacks face the middle, where the bank select reads them, and copy A's
# the two outer channels, so that no more than one copy's read data crosses
# a stack on M6. The upper bank
# sits one row pitch above the lower (28.08 um) so that both stay on the
# row grid.
set stack_pitch [expr {ceil($macro_height / 0.27) * 0.27}]
# A 4.4 um gap above the lookup row carries its wiring to the windows and
# puts the stack on the row grid at 43.2 um.
set window_y [expr {$lookup_y + $macro_height + 4.4}]
foreach bank {0 1 2 3} {
    set y [expr {$window_y + ($bank % 2) * $stack_pitch}]
    if {$bank < 2} {
        put_macro *u_replay_update*u_win_a${bank}*u_macro $key0_x    $y MY
        put_macro *u_replay_update*u_win_b${bank}*u_macro $key1_x    $y MY
    } else {
        put_macro *u_replay_update*u_win_b${bank}*u_macro $policy0_x $y R0
        put_macro *u_replay_update*u_win_a${bank}*u_macro $policy1_x $y R0
    }
}

# Taps

# Taps every 25 um along each well leave no cell more than 12.5 um from one,
# under half the kit's 30 um, which covers rows cut short by halos.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops

scan_swap scan_en

# Power grid

source $flow_dir/port/pdn.tcl

# Pins

# Signal pins of a DEF, each one shape on one layer, placed again where the
# DEF has them
proc place_pins_from_def {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]
    set pins [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1]
    set pattern {\n\s*- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set placed 0
    foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $pins] {
        set size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
            $bpin setPlacementStatus PLACED
        }
        incr placed
    }
    set signals 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "pins: $placed of $signals signal pins found in $def_file"
    }
}

# Side pins go on the left edge beside the head rows, the only stretch of
# that edge with no macro behind it; at the top this edge faces the channel
# that carries the clock, reset and scan_en trees to each partition. The
# chain ends take the left end of the top edge instead, the point of the
# partition nearest to the top's scan pins, which are up to 450 um away
# from the lower left corner and missed their budget from there.
set scan_span 8.64
if {[info exists ::env(PIN_DEF)]} {
    # A speed grade is a drop-in for the released partition, so it takes the
    # released pins as they stand rather than placing them for its netlist.
    place_pins_from_def $::env(PIN_DEF)
} else {
    set_io_pin_constraint -region bottom:* -pin_names [port_names {mac_head_*}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $core_margin [expr {$core_margin + $scan_span}]] \
        -pin_names [port_names {scan_in* scan_out*}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_margin + $scan_span}] [expr {$die_width - $core_margin}]] \
        -pin_names [port_names {desc_* vrd_* res_* cnt_* cfg_*}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_margin [expr {$core_margin + $head_height}]] \
        -pin_names [port_names {clk rst_n scan_en scan_mode}]
    place_pins -hor_layers M4 -ver_layers M5
}

# Gates

finish_floorplan $out_dir
