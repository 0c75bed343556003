# ==============================================================================
# qot32.mk : build settings of the qot32 block
# ==============================================================================

TOP         := qot32
DESIGN_JSON := design_qot32.json
BUILD_DIR   := build/qot32

# Core clock period of the testbench and the workload run, ns
PERIOD_NS   := 1.0

# Synthesis and layout take the 1,000 MHz grade, which also covers 850 MHz,
# as for qot.
FUNC_SDC        := constraints/qot32_func_1000.sdc
FUNC_SDC_FILES  := $(FUNC_SDC) constraints/qot_func.sdc
SHIFT_SDC       := constraints/qot32_shift.sdc
SHIFT_SDC_FILES := $(SHIFT_SDC) constraints/qot_shift.sdc

# Table macro first, ring macro second
MACROS := fakeregfile_128x64 fakeram_256x128

BENCH_F := tb_qot32/bench.f

# ------------------------------------------------------------------------------
# Layout settings files
# ------------------------------------------------------------------------------

# The pin table is planned by the target pin-table on the frozen outline.
# Margins and estimates are qot32's own, fitted and derived on its first
# routed trial at 1,000 MHz.
LAYOUT_SETTINGS := flow/blocks/qot32.tcl
PIN_TABLE       := flow/blocks/qot32_pins.txt
MARGIN_FILE     := flow/blocks/qot32_margins.tcl
RC_ESTIMATE     := flow/blocks/qot32_rc_estimate.tcl
