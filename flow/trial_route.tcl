# ==============================================================================
# trial_route.tcl : global route of the placed block for floorplan trials
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

open_stage place
read_constraints $func_sdc
model_tree_clocks
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The placed block has no clock tree, so each clock net is routed as one
# net to all its sinks, about as long as the tree's wires will be. The M5
# blockage over the macros' pin edges, which the routing stage adds, is left
# out, since so narrow a strip changes no congestion figure.
utl::teeStringBegin
global_route -congestion_report_file $layout_dir/trial_congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
set overflow [overflow_of $messages]

set channel [open $layout_dir/trial_route.rpt w]
puts $channel "Global route of the placed block, layer usage"
foreach line [split $messages \n] {
  if {[regexp {^(Layer|-{5}|M[0-9]|Total)} $line]} {
    puts $channel $line
  }
}
puts $channel "\nOverflow: $overflow"
close $channel
puts "Global route overflow: $overflow"

# ------------------------------------------------------------------------------
# Timing and results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_placement_timing $layout_dir/trial_route_timing.rpt "global route estimates, clock model"
save_stage trial_route
