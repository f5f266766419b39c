# ----------------------------------------------------------------------------
# synth.tcl
# Slow-corner synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The macros' typical views come last, since the first file sets the time unit
set vt_order  {LVT RVT SLVT}
set libraries {}
foreach vt $vt_order {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] end]
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
    lappend libraries $lib_dir/$macro.lib
}

# A partition's slow view, once its layout has one, times the black box
foreach view $::env(SYNTH_VIEWS) {
    lappend libraries $view
}
foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries
set library_list [open $out_dir/libraries.txt w]
puts $library_list [join $libraries \n]
close $library_list

# Flops are DFFHQN only, because the layout swaps each for its SDFH scan
# twin. DFFHQx4, negative-edge, asynchronous and latch cells have none.
# The fractional-drive cells (xp) stay in. An OAI22xp33 takes a flop's QN
# straight into its enable mux, where whole drives need an inverter and an
# AO32: without them the partition's cells took 2,499 um2 in place of 2,157.
# Repair in layout still keeps to whole drives.
set_dont_use {*x1p*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Flops come from the first Vt alone, as the clock buffers do in layout
foreach vt [lrange $vt_order 1 end] {
    set_dont_use [format "DFFHQN*_ASAP7_75t_%s" [dict get {RVT R SLVT SL} $vt]]
}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Registers keep their names, values and polarity, so the sign-off RTL check
# and the equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist $out_dir/$top.v
