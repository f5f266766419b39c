# ------------------------------------------------------------------------------
# msrx_port.toml
# Port partition sign-off configuration
# ------------------------------------------------------------------------------

# The frozen table holds the ECO's list of removed cells, which the ECO
# stage writes and checks against this copy.
include = [
    "signoff/msrx_port.limits.toml",
    "signoff/msrx_port.frozen.toml",
    "signoff/msrx_port.common.toml",
]

[files]
synth = "build/port/synth/msrx_port.v"
def   = "build/port/final/msrx_port.def"
gds   = "build/port/final/msrx_port.gds"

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
