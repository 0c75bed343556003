# ==============================================================================
# qot32_margins.tcl : setup margins of qot32's layout stages
# ==============================================================================

# Starting values: qot's margins (flow/margins.tcl), which the correlation
# of qot's routed runs derived. They stand until the correlation report of
# qot32's own routed run derives its losses from each stage.
set stage_margin(place)         240.0
set stage_margin(cts)            85.0
set stage_margin(global_route)   50.0
