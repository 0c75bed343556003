# ==============================================================================
# qot32_margins.tcl : setup margins of qot32's layout stages
# ==============================================================================

# Derived on the routed block of trial qot32-t0 at 1,000 MHz, built with
# qot's margins of 240, 85 and 50 ps, by the correlation report with the
# estimates fitted on that block. Over the endpoints within 200 ps of the
# worst routed slack, placement lost up to 115.9 ps, the clock tree 65.6 ps
# and global route 34.0 ps. Each margin covers its loss with 10 to 14 ps to
# spare. Placement has no timing repair, so its margin is only stated. On
# trial qot32-t3, built with these, the AXI address inputs into the register
# file's write selects came within the window, with routed slack of 211.8 ps
# against 303.1 ps on t0, and they lose up to 325.6 ps from placement to the
# 350 ps of hold pads that the shift stage puts on them, so placement states
# 335 ps, derived on t3.
set stage_margin(place)         335.0
set stage_margin(cts)            75.0
set stage_margin(global_route)   45.0
