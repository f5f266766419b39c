# ------------------------------------------------------------------------------
# msrx_top.common.toml
# Top level sign-off configuration shared by every speed grade
# ------------------------------------------------------------------------------

design = "design.json"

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
