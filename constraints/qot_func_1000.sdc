# =============================================================================
# qot_func_1000.sdc : functional mode constraints of the 1,000 MHz grade
# =============================================================================

# The 1,000 MHz speed grade (interface specification, section 14) has the
# constraints of the 850 MHz grade with the core clock's period at 1,000 ps:
# the register clock stays divided by 2 from it, and the port budgets and
# uncertainties keep their absolute values. The bound on the asynchronous
# reset inputs follows the period.
set ::qot_grade_period 1000.0
source [file join [file dirname [info script]] qot_func.sdc]
