# ============================================================================
# qot32_1000.toml : sign-off configuration of the qot32 block, 1,000 MHz grade
# ============================================================================

# The same database as qot32.toml, judged at the 1,000 MHz grade: its limits,
# its design description (core clock and workload at 1,000 ps) and its
# functional constraints. Everything else is as in qot32.toml.

include = "signoff/qot32_1000.limits.toml"
design  = "design_qot32_1000.json"

[files]
synth = "build/qot32/synth/qot32.v"
def   = "build/qot32/layout/final.def"
gds   = "build/qot32/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qot32_func_1000.sdc"]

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

# Faults of the own checks
[[fault]]
name    = "port_on_wrong_edge"
build   = "python3 tests/faults/move_port.py --def build/qot32/layout/place.def --port enq_valid --edge east"
command = "make BLOCK=qot32 -o build/qot32/layout/place.stamp check-floorplan"
says    = "enq_valid on the east edge, not west"
needs   = ["build/qot32/layout/place.def"]

[[fault]]
name    = "ring_off_east_edge"
build   = "python3 tests/faults/move_macro.py --def build/qot32/layout/place.def --master fakeram_256x128 --dx -2.16"
command = "make BLOCK=qot32 -o build/qot32/layout/place.stamp check-floorplan"
says    = "FAIL  ring macro R0 flush with the east and north core edges"
needs   = ["build/qot32/layout/place.def"]

[[fault]]
name    = "weak_clock_trunk"
build   = "make -f Makefile -f tests/faults/faults.mk BLOCK=qot32 fault-slow-clock-trunk"
command = "make BLOCK=qot32 -o build/qot32/layout/final.stamp clock-check"
says    = "The clocks miss"
needs   = ["build/qot32/layout/final.odb"]

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/faults/scan_bypass.py --netlist build/qot32/layout/final.v --chains build/qot32/layout/scan_chains.txt --chain 3 --position 200"
command = "make BLOCK=qot32 -o build/qot32/layout/place.stamp scan-shift SCAN_NETLIST=build/qot32/layout/final.v"
says    = "scan-shift: FAIL"
needs   = ["build/qot32/layout/final.v", "build/qot32/layout/scan_chains.txt"]

[[fault]]
name    = "phase_load_without_core_reset"
patch   = "tests/faults/reset_x_phase_load.patch"
command = "make BLOCK=qot32 reset-x"
says    = "core-alone: 1 of 6 judged outputs unknown"

[[fault]]
name    = "axi_toggle_input_open"
build   = "python3 tests/faults/open_pin.py --netlist build/qot32/layout/final.v --instance 'u_clkrst.axi_toggle*' --pin D"
command = "make BLOCK=qot32 reset-x-netlist"
says    = "power-up: 1 of 11 judged outputs unknown"
needs   = ["build/qot32/layout/final.v"]
release = true

[[fault]]
name    = "routed_cells_slvt"
build   = "python3 tests/faults/slvt_swap.py --tech build/qot32/tech/tech.tcl --netlist build/qot32/layout/final.v --def build/qot32/layout/final.def --share 60"
command = "make BLOCK=qot32 -o build/qot32/layout/final.stamp -o build/qot32/synth/qot32.v vt-share"
says    = "SLVT share over 35 % in the routed netlist"
needs   = ["build/qot32/layout/final.v", "build/qot32/layout/final.def", "build/qot32/synth/qot32.v"]

[[fault]]
name    = "estimate_capacitance_high"
build   = "python3 tests/faults/scale_estimate.py --estimates flow/blocks/qot32_rc_estimate.tcl --factor 1.2"
command = "make BLOCK=qot32 correlate"
says    = "total capacitance error"
needs   = ["build/qot32/layout/final.odb", "build/qot32/layout/place.odb", "build/qot32/layout/cts.odb",
           "build/qot32/layout/global_route.odb", "build/qot32/correlate/routed_extraction.spef"]
release = true

[[fault]]
name    = "slow_figures_in_fast_model"
build   = "python3 tests/faults/views_slow_model.py --views build/qot32/views --grade 1000 --top qot32"
command = "make BLOCK=qot32 views-check VIEW_CHECKS=model_1000_fast"
says    = "views: failed checks: model_1000_fast"

[[fault]]
name    = "spares_in_one_corner"
build   = "python3 tests/faults/spares_cluster.py --def build/qot32/layout/final.def --fault cluster"
command = "make BLOCK=qot32 -o build/qot32/layout/final.stamp spares-check"
says    = "FAIL  no tile holds more than 20 % of the spares"
needs   = ["build/qot32/layout/final.def", "build/qot32/layout/spares.txt"]

[[fault]]
name    = "queue_collision_count_wraps"
patch   = "tests/faults/queue_collisions_wrap.patch"
command = "make BLOCK=qot32 saturation-qot32"
says    = "two collisions one below the queue's largest value: QUEUE_COLLISIONS[12] reads 0x00000000, expected 0x0000ffff"

[[fault]]
name    = "pin_off_track_in_abstract"
build   = "python3 tests/faults/move_lef_pin.py --lef build/qot32/views/qot32.lef --pin enq_valid"
command = "make BLOCK=qot32 lef-compare"
says    = "pins with other port shapes: 1"
needs   = ["build/qot32/views/qot32.lef", "build/release-3.0/source/build/qot32/views/qot32.lef"]
