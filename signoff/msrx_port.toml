# ------------------------------------------------------------------------------
# msrx_port.toml
# Port partition sign-off configuration
# ------------------------------------------------------------------------------

include = [
    "signoff/msrx_port.limits.toml",
    "signoff/msrx_port.common.toml",
]

[files]
synth = "build/port/synth/msrx_port.v"
def   = "build/port/final/msrx_port.def"
gds   = "build/port/final/msrx_port.gds"

# Each grade is a drop-in for release 1.2: the partition is laid out afresh
# inside the outline, ports and pins of release 1.2's shape, which
# flow/shapes/shape_def.py took from run R18's final DEF.
[frozen]
start  = "flow/shapes/msrx_port_1.2.def"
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
# unchanged in Verilator with this run's plusargs (+test=workload
# +period_ns=1) and reads them off its ports. make check-power-window measures
# them again and fails unless they equal these figures.
#
# First head driven at 1669.5 ns, last verdict taken at 4085.5 ns: 2,416 cycles
# of the run's 4,714. The register files' clock pins run 7.49 of 24 per cycle
# inside the window and 3.90 over the whole run.
[power]
from_ns = 1669.500
to_ns   = 4085.500

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/msrx_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/msrx_port_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top's budgets plus the top wire and buffer delay, also in shift mode
[[timing.port]]
name      = ["mac_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["desc_*", "vrd_*", "res_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["cnt_*", "cfg_*", "rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

# Scan ports keep half the period in both modes
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
