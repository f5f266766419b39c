# ----------------------------------------------------------------------------
# settings_g1100.tcl
# Top settings of the 1.1 GHz speed grade
# ----------------------------------------------------------------------------

# The main grade's settings, then only what a report of the grade gives a
# reason to change, each with that reason.
source [file join [file dirname [info script]] settings.tcl]
