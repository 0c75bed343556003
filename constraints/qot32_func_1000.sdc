# =============================================================================
# qot32_func_1000.sdc : functional mode constraints of qot32, 1,000 MHz grade
# =============================================================================

# qot32's 1,000 MHz grade has qot32's constraints with the core clock's
# period at 1,000 ps, as qot's 1,000 MHz grade has qot's: the register clock
# stays divided by 2 from it, the port budgets and uncertainties keep their
# absolute values, and the bound on the asynchronous reset inputs follows the
# period.
set ::qot_grade_period 1000.0
set ::qot_ring_macro fakeram_256x128
source [file join [file dirname [info script]] qot_func.sdc]
