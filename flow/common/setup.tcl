# ----------------------------------------------------------------------------
# setup.tcl
# Technology, libraries and threads for every stage
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# A partition with a clock entry buffer, as from release 1.6, unless
# CLOCK_ENTRY=0 asks for release 1.4's clock entry
set ::clock_entry [expr {![info exists ::env(CLOCK_ENTRY)] || $::env(CLOCK_ENTRY)}]

# Technology and cells

proc read_technology {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_64x64 fakeram7_128x64} {
        read_lef $lef_dir/$macro.lef
    }
}

# Corner views

# Placement loads the slow corner alone; the tree stage loads the slow and
# the fast corner as two scenes. Hand-off views are written one corner per
# session so that no corner borrows another's arcs.
proc read_corner {corner {scene ""}} {
    global lib_dir
    set options {}
    if {$scene ne ""} {
        set options [list -corner $scene]
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$options [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] end]
        }
        read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only, used at every corner.
    foreach macro {fakeregfile_64x64 fakeram7_128x64} {
        read_liberty {*}$options $lib_dir/$macro.lib
    }
}

# Cells kept out of repair

# The fractional-drive cells crowd M1 pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates come only from the scan swap and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Hold repair alone may use the kit's hold buffers, in RVT, whose delay
# costs the least leakage.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Parasitics

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The stock clock estimate of 51 ohm/um is for thin layers; the tree is
    # routed on M5, so its wires are estimated on that layer.
    set_wire_rc -clock -layer M5
}
