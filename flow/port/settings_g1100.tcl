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
