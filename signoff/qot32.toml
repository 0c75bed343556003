# ============================================================================
# qot32.toml : sign-off configuration of the qot32 block
# ============================================================================

include = "signoff/qot32.limits.toml"
design  = "design_qot32.json"

[files]
synth = "build/qot32/synth/qot32.v"
def   = "build/qot32/layout/final.def"
gds   = "build/qot32/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qot32_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qot32_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer on the core clock"

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and the byte offset of an address is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "no register has a writable bit in byte 3"
