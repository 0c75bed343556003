# ==============================================================================
# margins.tcl : setup margins of the layout stages
# ==============================================================================

# Each covers the largest loss of setup slack from its stage to the routed
# block over the endpoints near the worst routed slack, as the correlation
# report derives it. The clock tree and global route stages repair to their
# margins. Placement has no timing repair, and its margin is only stated:
# the repair after the tree makes up what placement lacks. With the register
# gates the read paths into the banks' new word registers lost up to 79 ps
# from the tree to the routed block, so the tree's margin went from 65 to 85.
# The event inputs lost up to 38 ps from global route, as the trims on the
# extracted block move the clock of their port registers against the
# reference register of the port budgets, so that margin went from 25 to 40.
# At 1,000 MHz the routed block of release 2.0 lost up to 369.7 ps from
# placement, where the clocks are ideal and the gates' early clocks are not
# yet seen, and up to 41.8 ps from global route, so those margins went to
# 380 and 45. With the clock model at placement, the power recovery after
# the tree's setup repair and OpenROAD's extraction (run C1) the losses are
# 235.0, 55.6 and 48.0 ps: placement states 240 and global route repairs to
# 50. The placement loss is the shift stage's hold pads on paths into scan
# flops' D pins, which placement can't time.
set stage_margin(place)         240.0
set stage_margin(cts)            85.0
set stage_margin(global_route)   50.0
