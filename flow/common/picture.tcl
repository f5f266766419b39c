# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeram7_128x64.lef {*}$::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins

# The grid and the tap and fill cells are hidden, since they would cover
# the cells. A placed stage shows only M4 and M5, for the pins; a routed
# one shows its signal wires as well.
set hidden {M1 M8 M9 Pad V1 V8 V9}
set hidden_controls {Nets/Power Nets/Ground}
if {!$::env(ROUTED)} {
    lappend hidden M2 M3 M6 M7 V2 V3 V4 V5 V6 V7
}

# The grid picture shows the supply straps from M7 up and the macros below
if {[info exists ::env(GRID)] && $::env(GRID)} {
    set hidden {M1 M2 M3 M4 M5 M6 Pad V1 V2 V3 V4 V5 V6 V9}
    set hidden_controls {Nets/Signal Nets/Clock}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
foreach control [concat $hidden_controls {Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins}] {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
