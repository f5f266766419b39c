# ------------------------------------------------------------------------------
# msrx_top_g1100.toml
# Top level sign-off configuration, 1.1 GHz speed grade
# ------------------------------------------------------------------------------

include = [
    "signoff/msrx_top_g1100.limits.toml",
    "signoff/msrx_top.bumps.toml",
    "signoff/msrx_top.common.toml",
]

[files]
synth = "build/g1100/top/synth/msrx_top.v"
def   = "build/g1100/top/final/msrx_top.def"
gds   = "build/g1100/top/final/msrx_top.gds"

# Each grade is a drop-in for release 1.2: the top is laid out afresh
# inside the outline, ports and pins of release 1.2's shape, which
# flow/shapes/shape_def.py took from run R18's final DEF.
[frozen]
start  = "flow/shapes/msrx_top_1.2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 at 1.1 GHz is laid out afresh inside release 1.2's outline, ports, pins and pin order"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bench runs clk at 1.0 ns unless told the grade's period
[power]
workload = "test=workload_uniform,seed=1 +period_ns=0.909"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/g1100/msrx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/g1100/msrx_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

# The grade's partition views come from its own layout, one corner per session
[[macro]]
name   = "msrx_port"
lef    = "build/g1100/port/views/msrx_port.lef"
gds    = "build/g1100/port/final/msrx_port.gds"
lib    = { slow = "build/g1100/port/views/msrx_port_SS.lib", typical = "build/g1100/port/views/msrx_port_TT.lib", fast = "build/g1100/port/views/msrx_port_FF.lib" }
report = "build/signoff/msrx_port_g1100/report.json"
