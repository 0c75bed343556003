# ==============================================================================
# qot32_margins.tcl : setup margins of qot32's layout stages
# ==============================================================================

# Derived on the routed block of trial qot32-t0 at 1,000 MHz, built with
# qot's margins of 240, 85 and 50 ps, by the correlation report with the
# estimates fitted on that block. Over the endpoints within 200 ps of the
# worst routed slack, placement lost up to 115.9 ps, the clock tree 65.6 ps
# and global route 34.0 ps. Each margin covers its loss with about 10 ps to
# spare for the placement that the fitted estimates bring. Placement has no
# timing repair, so its margin is only stated.
set stage_margin(place)         130.0
set stage_margin(cts)            75.0
set stage_margin(global_route)   45.0
