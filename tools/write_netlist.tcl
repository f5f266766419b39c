# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a placed DEF for equivalence
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
    read_lef $lef_dir/$macro.lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
