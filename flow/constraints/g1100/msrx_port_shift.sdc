# ----------------------------------------------------------------------------
# msrx_port_shift.sdc
# Port partition constraints of the 1.1 GHz grade, scan shift mode
# ----------------------------------------------------------------------------

# The grade's parameters, then the main grade's own file for this mode
source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] .. msrx_port_shift.sdc]
