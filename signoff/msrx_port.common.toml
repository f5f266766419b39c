# ------------------------------------------------------------------------------
# msrx_port.common.toml
# Port partition sign-off configuration shared by every speed grade
# ------------------------------------------------------------------------------

design = "designs/msrx_port.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "mac_head_data[0]", "mac_head_data[1]", "mac_head_data[2]", "mac_head_data[3]", "mac_head_data[4]", "mac_head_data[5]",
    "mac_head_data[6]", "mac_head_data[7]", "mac_head_data[8]", "mac_head_data[9]", "mac_head_data[10]", "mac_head_data[11]",
    "mac_head_data[12]", "mac_head_data[13]", "mac_head_data[14]", "mac_head_data[15]", "mac_head_data[16]", "mac_head_data[17]",
    "mac_head_data[18]", "mac_head_data[19]", "mac_head_data[20]", "mac_head_data[21]", "mac_head_data[22]", "mac_head_data[23]",
    "mac_head_data[24]", "mac_head_data[25]", "mac_head_data[26]", "mac_head_data[27]", "mac_head_data[28]", "mac_head_data[29]",
    "mac_head_data[30]", "mac_head_data[31]", "mac_head_data[128]", "mac_head_data[129]", "mac_head_data[130]", "mac_head_data[131]",
    "mac_head_data[132]", "mac_head_data[133]", "mac_head_data[208]", "mac_head_data[209]", "mac_head_data[210]", "mac_head_data[211]",
    "mac_head_data[212]", "mac_head_data[213]", "mac_head_data[214]", "mac_head_data[215]", "mac_head_data[216]", "mac_head_data[217]",
    "mac_head_data[218]", "mac_head_data[219]", "mac_head_data[220]", "mac_head_data[221]", "mac_head_data[222]", "mac_head_data[223]",
    "mac_head_data[224]", "mac_head_data[225]", "mac_head_data[226]", "mac_head_data[227]", "mac_head_data[228]", "mac_head_data[229]",
    "mac_head_data[230]", "mac_head_data[231]", "mac_head_data[232]", "mac_head_data[233]", "mac_head_data[234]", "mac_head_data[235]",
    "mac_head_data[236]", "mac_head_data[237]", "mac_head_data[238]", "mac_head_data[239]", "mac_head_data[240]", "mac_head_data[241]",
    "mac_head_data[242]", "mac_head_data[243]", "mac_head_data[244]", "mac_head_data[245]", "mac_head_data[246]", "mac_head_data[247]",
    "mac_head_data[248]", "mac_head_data[249]", "mac_head_data[250]", "mac_head_data[251]", "mac_head_data[252]", "mac_head_data[253]",
    "mac_head_data[254]", "mac_head_data[255]",
]
reason = "the SecTAG parse reads only the source address, EtherType, TCI, the two top bits of the short length, PN and SCI"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition takes a synchronized reset and has no synchronizer for scan_mode to bypass"

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, fixed for the whole of each mode by the tester"
