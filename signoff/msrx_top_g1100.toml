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

# The bench runs clk at 1.0 ns unless told the grade's period.
#
# Power and the static drop that rests on it are taken at line rate: over the
# traffic phase of the workload run, from the clock edge at which the bench
# drives its first head to the edge that takes its last verdict. The bench
# prints no such marks; tests/power_window/window_tb.sv runs the locked bench
# unchanged in Verilator with this run's plusargs (+period_ns=0.909
# +test=workload_uniform +seed=1 +period_ns=1) and reads them off its ports;
# the phase is the line-rate traffic at all four ports, which ends at the last
# verdict before the bench's drain (the mixed tail that follows sends heads at
# 70% and is left out). make check-power-window measures them again and fails
# unless they equal these figures.
#
# First head driven at 74887.995 ns, last verdict taken at 77917.385 ns: 3,329
# cycles of 0.91 ns; the run lasts 168,845.74 ns. Each partition's register
# file clock pins run 5.94 of 24 per cycle inside the window (0.14 over the
# whole run), and the counter SRAMs are enabled in 76.6% of its cycles (1.8%).
[power]
workload = "test=workload_uniform,seed=1 +period_ns=0.909"
from_ns  = 74887.995
to_ns    = 77917.385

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
