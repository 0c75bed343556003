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

BENCH_F := tb_qot32/bench.f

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
