# ==============================================================================
# qot32.mk : build settings of the qot32 block
# ==============================================================================

TOP         := qot32
DESIGN_JSON := design_qot32.json
BUILD_DIR   := build/qot32

# Core clock period of the testbench and the workload run, ns
PERIOD_NS   := 1.1765

# One speed grade, 850 MHz
FUNC_SDC        := constraints/qot32_func.sdc
FUNC_SDC_FILES  := $(FUNC_SDC) constraints/qot_func.sdc
SHIFT_SDC       := constraints/qot32_shift.sdc
SHIFT_SDC_FILES := $(SHIFT_SDC) constraints/qot_shift.sdc

# Table macro first, ring macro second
MACROS := fakeregfile_128x64 fakeram_256x128

# The bench's file list, written from the design description each time make
# reads this file, and rewritten only when it changes: the RTL package, the
# bench, the rest of the RTL, and the models of the kit cells that the RTL
# instantiates and of the macros
BENCH_F := $(BUILD_DIR)/bench.f

$(shell mkdir -p $(BUILD_DIR) && python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  files = design["files"][:1] + design["bench"]["files"] + design["files"][1:]; \
  models = ["sim/ICGx1_ASAP7_75t_L.v", "sim/INVx1_ASAP7_75t_L.v", "sim/AO22x1_ASAP7_75t_L.v"]; \
  print("\n".join(files + models + ["sim/%s.v" % name for name in design["macros"]]))' > $(BENCH_F).next \
  && { cmp -s $(BENCH_F).next $(BENCH_F) && rm $(BENCH_F).next || mv $(BENCH_F).next $(BENCH_F); })

# ------------------------------------------------------------------------------
# Floorplan candidate
# ------------------------------------------------------------------------------

# A: the ring upright at the north end of the east edge
# B: the ring on its long side along the north edge
FLOORPLAN ?= A
ifeq ($(filter $(FLOORPLAN),A B),)
$(error FLOORPLAN must be A or B, not '$(FLOORPLAN)')
endif

# ------------------------------------------------------------------------------
# Layout settings files
# ------------------------------------------------------------------------------

# Each candidate has its own pin table, which the target pin-table plans.
# Margins and estimates are qot's until qot32's routed run measures its own.
LAYOUT_SETTINGS  := flow/blocks/qot32.tcl
PIN_TABLE        := flow/blocks/qot32_pins_$(FLOORPLAN).txt
MARGIN_FILE      := flow/blocks/qot32_margins.tcl
RC_ESTIMATE      := flow/blocks/qot32_rc_estimate.tcl
LAYOUT_VARIABLES := FLOORPLAN=$(FLOORPLAN)
