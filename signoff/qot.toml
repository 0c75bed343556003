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
build   = "python3 tests/faults/move_port.py --def build/layout/place.def --port enq_valid --edge east"
command = "make -o build/layout/place.stamp check-floorplan"
says    = "enq_valid on the east edge, not west"
needs   = ["build/layout/place.def"]

[[fault]]
name    = "weak_clock_trunk"
build   = "make -f Makefile -f tests/faults/faults.mk fault-slow-clock-trunk"
command = "make -o build/layout/final.stamp clock-check"
says    = "The clocks miss"
needs   = ["build/layout/final.odb"]

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/faults/scan_bypass.py --netlist build/layout/final.v --chains build/layout/scan_chains.txt --chain 3 --position 200"
command = "make -o build/layout/place.stamp scan-shift SCAN_NETLIST=build/layout/final.v"
says    = "scan-shift: FAIL"
needs   = ["build/layout/final.v", "build/layout/scan_chains.txt"]

[[fault]]
name    = "phase_load_without_core_reset"
patch   = "tests/faults/reset_x_phase_load.patch"
command = "make reset-x"
says    = "core-alone: 1 of 6 judged outputs unknown"

[[fault]]
name    = "axi_toggle_input_open"
build   = "python3 tests/faults/open_pin.py --netlist build/layout/final.v --instance 'u_clkrst.axi_toggle*' --pin D"
command = "make reset-x-netlist"
says    = "power-up: 1 of 11 judged outputs unknown"
needs   = ["build/layout/final.v"]
release = true

[[fault]]
name    = "routed_cells_slvt"
build   = "python3 tests/faults/slvt_swap.py --tech build/tech/tech.tcl --netlist build/layout/final.v --def build/layout/final.def --share 60"
command = "make -o build/layout/final.stamp -o build/synth/qot.v vt-share"
says    = "SLVT share over 35 % in the routed netlist"
needs   = ["build/layout/final.v", "build/layout/final.def", "build/synth/qot.v"]

[[fault]]
name    = "estimate_capacitance_high"
build   = "python3 tests/faults/scale_estimate.py --estimates flow/rc_estimate.tcl --factor 1.2"
command = "make correlate"
says    = "total capacitance error"
needs   = ["build/layout/final.odb", "build/layout/place.odb", "build/layout/cts.odb",
           "build/layout/global_route.odb", "build/correlate/routed_extraction.spef"]
release = true

[[fault]]
name    = "slow_figures_in_fast_model"
build   = "python3 tests/faults/views_slow_model.py --views build/views --grade 1000"
command = "make views-check VIEW_CHECKS=model_1000_fast"
says    = "views: failed checks: model_1000_fast"

[[fault]]
name    = "spares_in_one_corner"
build   = "python3 tests/faults/spares_cluster.py --def build/layout/final.def --fault cluster"
command = "make -o build/layout/final.stamp spares-check"
says    = "FAIL  no tile holds more than 20 % of the spares"
needs   = ["build/layout/final.def", "build/layout/spares.txt"]

[[fault]]
name    = "saturation_at_full_scale_not_flagged"
patch   = "tests/faults/saturation_hold_drop.patch"
command = "make saturation-hold"
says    = "count saturation at full scale, SATURATED masked: IRQ_STATUS.SATURATED not set"

[[fault]]
name    = "pin_off_track_in_abstract"
build   = "python3 tests/faults/move_lef_pin.py --lef build/views/qot.lef --pin enq_valid"
command = "make lef-compare"
says    = "pins with other port shapes: 1"
needs   = ["build/views/qot.lef", "build/release-1.2/source/build/eco/views/qot.lef"]

[[fault]]
name    = "routed_def_changed_since_release_2_1"
build   = "python3 tests/faults/def_comment.py --def build/layout/final.def"
command = "make -o build/synth/qot.v -o build/layout/final.stamp -o build/release-2.1/source/build/synth/qot.v -o build/release-2.1/source/build/layout/final.def -o build/release-2.1/source/build/layout/final.v qot-equality"
says    = "qot-equality: 1 of 3 files differ or are missing"
needs   = ["build/synth/qot.v", "build/layout/final.def", "build/layout/final.v",
           "build/release-2.1/source/build/synth/qot.v", "build/release-2.1/source/build/layout/final.def",
           "build/release-2.1/source/build/layout/final.v"]
