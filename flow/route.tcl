# ==============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $margin_file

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
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc

set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_dont_use $dont_use_cells
run_hook power_aims

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set setup_margin      $stage_margin(global_route)
set hold_margin       10.0
set near_met        -25.0
set router_threads     8

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# The timer returns one path for each path group, in the order of the groups;
# sorted by slack, the first is the worst of the design.
proc setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
}

proc hold_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
}

# ------------------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------------------

# The macro pins are 24 nm squares on M4 at one edge. Where an M5 track
# crosses them, the router drops a via whose M4 landing reaches the macro's
# own supply rails 24 nm inside the edge. M5 is blocked over the pin edge, so
# every pin is reached on M4 from outside.
set pin_access_layer [[[ord::get_db] getTech] findLayer M5]
set pin_access_gap   [dbu 0.048]
foreach inst [macro_instances] {
  set pins_x0 ""
  set pins_x1 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$pins_x0 eq "" || [$box xMin] < $pins_x0} {
      set pins_x0 [$box xMin]
    }
    if {$pins_x1 eq "" || [$box xMax] > $pins_x1} {
      set pins_x1 [$box xMax]
    }
  }
  if {[microns [expr {$pins_x1 - $pins_x0}]] > 1.0} {
    utl::error FLW 75 "Pins of [$inst getName] do not lie on one vertical edge."
  }
  set macro_box [$inst getBBox]
  odb::dbObstruction_create [block] $pin_access_layer \
    [expr {$pins_x0 - $pin_access_gap}] [$macro_box yMin] \
    [expr {$pins_x1 + $pin_access_gap}] [$macro_box yMax]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Each round routes the whole design, which takes seconds here and gives the
# overflow figure that an incremental update does not print.
proc route_globally {} {
  set_thread_count $::router_threads
  utl::teeStringBegin
  global_route -congestion_report_file $::layout_dir/congestion.rpt -allow_congestion -verbose
  set overflow [overflow_of [utl::teeStringEnd]]
  estimate_parasitics -global_routing
  return $overflow
}

set overflow [route_globally]
puts "Global route overflow: $overflow"
if {$overflow > 0} {
  save_stage global_route
  utl::error FLW 71 "Global route leaves an overflow of $overflow; see $layout_dir/congestion.rpt."
}

puts "Timing at global route, before repair"
puts [timing_summary]
puts [format "  hold worst slack %.1f ps" [hold_slack]]

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------

set_thread_count 4
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

set overflow    [route_globally]
set setup_worst [setup_slack]
set hold_worst  [hold_slack]
puts "Timing at global route, after repair"
puts [timing_summary]
puts [format "  hold worst slack %.1f ps" $hold_worst]
puts "Global route overflow after repair: $overflow"
save_stage global_route

# Detailed routing and extraction gain setup on these estimates, so a small
# miss may go on; a larger one goes back to the tree or placement.
if {$overflow > 0} {
  utl::error FLW 72 "Repair left an overflow of $overflow; see $layout_dir/congestion.rpt."
}
if {$setup_worst < $near_met} {
  utl::error FLW 73 "Setup misses by [format %.1f [expr {-$setup_worst}]] ps at global route."
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $router_threads
detailed_route \
  -output_drc           $layout_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

set violations 0
if {[file exists $layout_dir/route_drc.rpt]} {
  set channel [open $layout_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $layout_dir/antenna.rpt]
puts "Detailed route: $violations violations, $antenna_nets antenna nets"

save_stage route

if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 74 "Routing left $violations violations and $antenna_nets antenna nets;\
    see $layout_dir/route_drc.rpt."
}
