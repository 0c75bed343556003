# ==============================================================================
# cts_shift.tcl : hold repair in scan shift after the tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set shift_sdc [setting SHIFT_SDC $root_dir/constraints/qot_shift.sdc]

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $libs_fast {
  read_liberty -corner fast $lib
}
read_db $layout_dir/cts_func.odb
set ::clock_tree_built 1
read_constraints $shift_sdc

# In shift test_mode holds the test enable of the macro and axi_clk gates at
# 1, and scan_en that of every register gate. OpenSTA passes no rising edge
# through a gate so held, so the registers behind the gates would have no
# hold checks. Both cases are lifted for this repair only, which also times
# the functional data inputs on scan_clk; sign-off times shift with the
# cases in place.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set_parasitic_estimates
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The functional repair's margin, at which the scan paths that both modes
# share already stand: 15 ps added some 2,800 buffers to them.
set hold_margin 10.0

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# One path for each path group, sorted so that the first is the worst.
proc shift_hold_line {label} {
  set worst   [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  set slack   [get_property [lindex $worst 0] slack]
  puts [format "  %-16s worst slack %7.1f ps  failing endpoints %5d" $label $slack [llength $failing]]
  return $slack
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

puts "Shift hold, placement estimates, both corners"
shift_hold_line "before repair"
set cells_before [llength [[block] getInsts]]

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set worst [shift_hold_line "after repair"]
puts [format "  hold buffers     %7d" [expr {[llength [[block] getInsts]] - $cells_before}]]

save_stage cts

if {$worst < 0} {
  utl::error FLW 65 "Shift hold still misses by [format %.1f [expr {-$worst}]] ps after repair."
}
