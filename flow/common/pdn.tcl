# ----------------------------------------------------------------------------
# pdn.tcl
# Supply nets, rails and M5 and M6 straps of both levels
# ----------------------------------------------------------------------------

# Starts the core grid that each level's pdn.tcl completes. Straps every
# 5.4 um (20 rows) on M5 (vertical) and M6 (horizontal) tie the M1 and M2
# rails together often enough to keep the rail drop inside the partition's
# 1.0% share, and M6 carries them to the vertical M7 straps of the top.
proc define_core_grid {pin_layer {strap_pitch 5.4}} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
}

# Partition supply straps

# The top draws M7 straps over each partition from the partition's own
# origin, so all four copies see them at the same place: VSS centred at the
# offset plus a multiple of the pitch and VDD one strap width and spacing to
# its right. The partition's supply pins are cut to these crossings. At
# 10.8 um the current that the M6 straps carry between crossings added 0.5%
# at the window stacks, 1.04% in all against the partition's 1.0% share.
set partition_strap_width   0.544
set partition_strap_spacing 0.2
set partition_strap_pitch   5.4
set partition_strap_offset  1.62
