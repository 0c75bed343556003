# ============================================================================
# qot_eco.toml : sign-off of release 1.2, the metal-only ECO
# ============================================================================

include = "signoff/qot.limits.toml"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/qot.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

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

# Frozen base
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad"]
except = ["spare_*", "bank[5].u_bank.far_hit$_SDFF_PP0_", "u_clkrst.axi_reset_edges[1]$_SDFFE_PP1P_", "u_csr._04181_", "u_csr._04290_", "u_csr._04398_", "u_csr.irq$_SDFF_PP0_", "u_csr.irq_enable[1]$_SDFFE_PP0P_"]
reason = "release 1.2 rewires spare cells of release 1.1 on M1 to M7 and V1 to V6, so the spares that it takes change their connections, and so do the cells whose input it moves onto the new logic: read data bits 0 to 2, irq, and the three scan flops that now follow a new flop in their chains. Cells, places, fill, pins, M8, M9 and the grid are those of 1.1"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0


# Faults of the own checks
[[fault]]
name    = "eco_cell_moved"
build   = "python3 tests/faults/move_cell.py cell-def --def build/eco/layout/final.def --cell spare_38_nand2_0 --output build/eco/layout/moved.def && mv build/eco/layout/moved.def build/eco/layout/final.def"
command = "make mask-diff"
says    = "instances moved: 1"
needs   = ["build/eco/layout/final.def", "build/eco/layout/final.gds", "build/layout/final.def", "build/layout/final.gds"]
