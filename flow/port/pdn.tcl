# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid, M1 to M6
# ----------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl

# Core grid

# The M6 straps are the supply pins, which the top reaches from its M7
# straps.
# The core straps stand at half the common pitch in the partition: at 5.4 um
# the M1 and M2 rails between them dropped 1.1% under the dense logic
# between the window stacks.
define_core_grid M6 2.7

# Macro grid

# The register files bring horizontal M4 rails. The window stacks draw most
# of the partition's current through them, and with the core's M5 straps
# alone (5.4 um apart) the drop at the stacks was 1.5% against the 1.0%
# share, so each macro gets its own M5 straps every 1.35 um, joined to the
# M4 rails below and the core's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
