# ------------------------------------------------------------------------------
# msrx_top.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = [
    "signoff/msrx_top.limits.toml",
    "signoff/msrx_top.bumps.toml",
    "signoff/msrx_top.common.toml",
]

[files]
synth = "build/top/synth/msrx_top.v"
def   = "build/top/final/msrx_top.def"
gds   = "build/top/final/msrx_top.gds"

# Release 1.2 lays the top out again from the scan stage on, inside release
# 1.1's outline, ports and pins. Release 1.1's final top DEF is release
# 1.0's, which make release-1.0 rebuilds.
[frozen]
start  = "build/release_1.0/build/top/final/msrx_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the top's scan order and hold repair inside release 1.1's outline, ports and pins"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/msrx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/msrx_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

# The partition's views come from its own layout, one corner per session
[[macro]]
name   = "msrx_port"
lef    = "build/port/views/msrx_port.lef"
gds    = "build/port/final/msrx_port.gds"
lib    = { slow = "build/port/views/msrx_port_SS.lib", typical = "build/port/views/msrx_port_TT.lib", fast = "build/port/views/msrx_port_FF.lib" }
report = "build/signoff/msrx_port/report.json"
