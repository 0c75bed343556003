# ============================================================================
# qot.toml : sign-off configuration of the qot block
# ============================================================================

include = "signoff/qot.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/qot.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qot_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qot_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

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
