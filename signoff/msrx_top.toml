# ------------------------------------------------------------------------------
# msrx_top.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/msrx_top.limits.toml", "signoff/msrx_top.bumps.toml"]
design  = "design.json"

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
# Port budgets
# ------------------------------------------------------------------------------

# Shift mode keeps the functional budgets
[[timing.port]]
name      = ["mac*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["gcm*"]
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports keep half the period in both modes
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The partition's views come from its own layout, one corner per session
[[macro]]
name   = "msrx_port"
lef    = "build/port/views/msrx_port.lef"
gds    = "build/port/final/msrx_port.gds"
lib    = { slow = "build/port/views/msrx_port_SS.lib", typical = "build/port/views/msrx_port_TT.lib", fast = "build/port/views/msrx_port_FF.lib" }
report = "build/signoff/msrx_port/report.json"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave accepts and ignores the burst and protection signals"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both take no transfer, and NONSEQ and SEQ both start one, so only htrans[1] is read"

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous port reset, taken only by the reset synchronizers of both clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["bus_rst_hclk_n"]
to     = ["u_bus_reset_sync.stage1"]
reason = "bus reset, registered on hclk, into the clk domain through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_cdc.request", "u_ahb_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the AHB crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cdc.held_addr", "u_ahb_cdc.held_write", "u_ahb_cdc.held_wdata", "u_ahb_cdc.held_rdata", "u_ahb_cdc.held_error"]
reason = "request and response words, held while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, fixed for the whole of each mode by the tester"
