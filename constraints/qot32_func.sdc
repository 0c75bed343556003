# =============================================================================
# qot32_func.sdc : functional mode constraints of qot32
# =============================================================================

# qot32 has qot's constraints at 850 MHz, with its wider ring macro.
set ::qot_ring_macro fakeram_256x128
source [file join [file dirname [info script]] qot_func.sdc]
