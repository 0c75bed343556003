# =============================================================================
# qot32_shift.sdc : scan shift mode constraints of qot32
# =============================================================================

# qot32 has qot's shift constraints, with its wider ring macro.
set ::qot_ring_macro fakeram_256x128
source [file join [file dirname [info script]] qot_shift.sdc]
