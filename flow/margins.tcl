# ==============================================================================
# margins.tcl : setup margins of the layout stages
# ==============================================================================

# Each covers the largest loss of setup slack from its stage to the routed
# block over the endpoints near the worst routed slack, as the correlation
# report derives it. The clock tree and global route stages repair to their
# margins. Placement has no timing repair, and its margin is only stated:
# the repair after the tree makes up what placement lacks.
set stage_margin(place)         205.0
set stage_margin(cts)            65.0
set stage_margin(global_route)   25.0
