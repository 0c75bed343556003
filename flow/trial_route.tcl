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
# Timing by unit
# ------------------------------------------------------------------------------

# The unit of a path's start or end: the first level of its instance, the
# eight banks as one, or a port
proc unit_of {object} {
  set name [get_full_name $object]
  if {[llength [get_ports -quiet $name]] > 0} {
    return port
  }
  regsub -all {\\} $name {} name
  set first [lindex [split $name ./] 0]
  if {[string match {bank\[*} $first]} {
    return bank
  }
  if {[string first . $name] < 0} {
    return top
  }
  return $first
}

# Worst setup slack from each unit to each, over the worst path of every
# endpoint, with the count of endpoints within 100 ps of failing
proc report_unit_pairs {file estimates} {
  set worst [dict create]
  foreach clock [clock_names] {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 300] {
      set key   [list [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 0]
      }
      lassign [dict get $worst $key] lowest near
      if {$slack < $lowest} {
        set lowest $slack
      }
      if {$slack < 100.0} {
        incr near
      }
      dict set worst $key [list $lowest $near]
    }
  }
  set rows [lsort -real -index 1 [lmap key [dict keys $worst] {list $key {*}[dict get $worst $key]}]]
  set channel [open $file w]
  puts $channel "Worst setup slack by unit, slow corner, $estimates, endpoints under 300 ps\n"
  puts $channel [format "  %-12s %-12s %10s %10s" from to "slack ps" "under 100"]
  foreach row $rows {
    lassign $row key slack near
    puts $channel [format "  %-12s %-12s %10.1f %10d" {*}$key $slack $near]
  }
  close $channel
}

estimate_parasitics -placement
report_unit_pairs $layout_dir/trial_units_place.rpt "placement estimates, clock model"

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
report_unit_pairs $layout_dir/trial_units_route.rpt "global route estimates, clock model"
save_stage trial_route
