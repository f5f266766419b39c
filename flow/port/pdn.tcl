# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid, M1 to M6
# ----------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl

# Core grid

# The M6 straps are the supply pins, which the top reaches from its M7
# straps.
define_core_grid M6

# Macro grid

# The register files bring horizontal M4 rails; the core's M5 straps pass
# over them and drop vias onto those rails.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
