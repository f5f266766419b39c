# ----------------------------------------------------------------------------
# settings_g1100.tcl
# Partition settings of the 1.1 GHz speed grade
# ----------------------------------------------------------------------------

# The main grade's settings, then only what a report of the grade gives a
# reason to change, each with that reason.
source [file join [file dirname [info script]] settings.tcl]

# Hold repair

# desc_ready is taken 20 ps ahead of the mean clock (constraints document,
# section 7.1), and hold repair met that by sizing its input buffer into a
# hold cell on the partition's worst setup path. Its setup paths under
# 80 ps, about what that resize costs at SS, are kept out of hold repair.
set hold_guard_ports {desc_ready}
set hold_guard_slack 80.0

# Setup repair

# The paths from desc_ready are repaired against a budget 60 ps tighter than
# the constraints give. Release 1.4's tree stage left them at 54.1 ps at SS,
# which the flat check read as +41.8 ps through the top; a trial of release
# 1.6, repaired only to the 10 ps margin, left them at 26.2 ps, and the flat
# check then read +1.5 ps. Against 40 ps, release 1.7's top missed its
# desc_ready paths by 4.2 ps behind two hold cells; against 60 ps it kept
# +9.8 ps. The partition without its clock entry keeps its own repair.
if {$::clock_entry} {
    lappend port_repair_margin desc_ready cipher_budget 60.0
}

# Hold cell recovery

# The scan inputs reach their first flops through chains of hold cells that
# repair sizes in whole steps. The trial layout kept 23 to 36 ps of hold at
# FF on them (margin 10), and the flat check read the paths from the top's
# scan ports to partition 3 at -3.7 ps of setup. The routed layout's ECO
# makes these cells smaller while each path keeps 15 ps of hold, since
# sign-off read 2.4 ps less than the ECO on them at 12 ps.
if {$::clock_entry} {
    set hold_recovery_ports  {scan_in[*]}
    set hold_recovery_margin 15.0
}
