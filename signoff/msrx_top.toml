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

# Each grade is a drop-in for release 1.2: the top is laid out afresh
# inside the outline, ports and pins of release 1.2's shape, which
# flow/shapes/shape_def.py took from run R18's final DEF.
[frozen]
start  = "flow/shapes/msrx_top_1.2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out afresh inside release 1.2's outline, ports, pins and pin order"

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
