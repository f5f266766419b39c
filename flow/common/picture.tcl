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

# Only M4 and M5 are shown, for the pins. The grid and the tap cells are
# hidden, since a placed stage has no signal wires and they would hide the
# cells.
set options {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
