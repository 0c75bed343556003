# ==============================================================================
# qot.mk : build settings of the qot block
# ==============================================================================

TOP         := qot
DESIGN_JSON := design.json
BUILD_DIR   := build

# Core clock period of the testbench and the workload run, ns
PERIOD_NS   := 1.0

# Synthesis and layout take the 1,000 MHz grade, which also covers 850 MHz.
FUNC_SDC        := constraints/qot_func_1000.sdc
FUNC_SDC_FILES  := $(FUNC_SDC) constraints/qot_func.sdc
SHIFT_SDC       := constraints/qot_shift.sdc
SHIFT_SDC_FILES := $(SHIFT_SDC)

# Table macro first, ring macro second
MACROS := fakeregfile_128x64 fakeram_256x64

# ------------------------------------------------------------------------------
# Layout settings files
# ------------------------------------------------------------------------------

# Every signal pin keeps the layer, place and shape of release 1.2, whose
# layout the chip has placed, so that the chip's wires reach the block as
# before. The pin table is generated from that release's routed DEF.
LAYOUT_SETTINGS := flow/blocks/qot.tcl
PIN_TABLE       := flow/pins.txt
MARGIN_FILE     := flow/margins.tcl
RC_ESTIMATE     := flow/rc_estimate.tcl
