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
# Power
# ------------------------------------------------------------------------------

# The workload is the first run named *workload* in the bench's list.
#
# Power and the static drop that rests on it are taken at line rate: over the
# traffic phase of the workload run, from the clock edge at which the bench
# drives its first head to the edge that takes its last verdict. The bench
# prints no such marks; tests/power_window/window_tb.sv runs the locked bench
# unchanged in Verilator with this run's plusargs (+test=workload_uniform
# +seed=1 +period_ns=1) and reads them off its ports; the phase is the line-
# rate traffic at all four ports, which ends at the last verdict before the
# bench's drain (the mixed tail that follows sends heads at 70% and is left
# out). make check-power-window measures them again and fails unless they
# equal these figures.
#
# First head driven at 75284.5 ns, last verdict taken at 78615.5 ns: 3,331
# cycles of the run's 170,619. Each partition's register file clock pins run
# 5.97 of 24 per cycle inside the window (0.15 over the whole run), and the
# counter SRAMs are enabled in 77.1% of its cycles (2.0%).
[power]
from_ns = 75284.500
to_ns   = 78615.500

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
