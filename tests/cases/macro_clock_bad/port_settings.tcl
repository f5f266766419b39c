# ----------------------------------------------------------------------------
# port_settings.tcl
# Partition macro aims of the clock spread cases
# ----------------------------------------------------------------------------

# The cases' partitions have no clock tree, so their register files are
# aimed at the registers' mean and no aim is scaled by an insertion delay.
set balance_macros 0
