# ==============================================================================
# eco.tcl : timing repair of the routed block, final database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# Design at both corners, extracted
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $libs_fast {
  read_liberty -corner fast $lib
}
read_db $layout_dir/trimmed.odb
set ::clock_tree_built 1
read_constraints $func_sdc

set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_dont_use $dont_use_cells

# The parasitics go to each corner on their own; read once, the fast corner's
# hold came out a few ps off.
set_thread_count 4
read_reference_parasitics $layout_dir/eco_before.spef {slow fast}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set setup_margin    0.0
set hold_margin     5.0
set router_threads  8

# Fill cells of both flavours, as in the finishing stage
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {L SL} {
    regsub {_[A-Z]+$} $cell "_$flavour" twin
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fill_masters $twin
    }
  }
}
set fill_masters [lsort -unique $fill_masters]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# One path a group comes back in group order, so the worst is taken by slack.
proc setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
}

proc hold_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
}

proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

# Master and place of every cell, to find what the repair touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Signal nets of every cell, for the cells that the repair removes
proc cell_nets {} {
  set nets [dict create]
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict lappend nets [$inst getName] [$net getName]
      }
    }
  }
  return $nets
}

proc unroute {net rerouted_name} {
  upvar $rerouted_name rerouted
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    return
  }
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

set setup_before [setup_slack]
set hold_before  [hold_slack]
set slew_before  [slew_violations]
puts "Before the ECO, extraction, both corners"
puts [timing_summary]
puts [format "  hold worst slack %.1f ps, %d slew violations" $hold_before $slew_before]

# The views of the final database are written before a new extraction,
# since the router's patches leave the session with it.
proc write_final {} {
  save_stage final
  write_verilog -remove_cells [concat $::fill_masters [list $::tap_cell]] $::layout_dir/final.v
  write_sdc -no_timestamp $::layout_dir/final.sdc
}

if {$setup_before >= $setup_margin && $hold_before >= 0.0 && $slew_before == 0} {
  puts "Nothing to repair: the routed design is kept as it is."
  write_final
  file copy -force $layout_dir/eco_before.spef $layout_dir/final.spef
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before      [cell_states]
set before_nets [cell_nets]
remove_fillers

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Cells that the repair left alone stay where they are.
set after [cell_states]
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend touched $inst
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new, resized, moved or removed cells lose their wires and are
# routed anew.
set rerouted [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    unroute [$iterm getNet] rerouted
  }
}
dict for {name nets} $before_nets {
  if {![dict exists $after $name]} {
    foreach net_name $nets {
      unroute [[block] findNet $net_name] rerouted
    }
  }
}
global_route -end_incremental
puts "ECO: [llength $touched] cells touched, [dict size $rerouted] nets routed anew"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_thread_count $router_threads
detailed_route \
  -output_drc           $layout_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

filler_placement $fill_masters
global_connect
check_placement -verbose
check_supply_pins

drt::check_drc -output_file $layout_dir/eco_check.rpt
set_thread_count 4
set channel [open $layout_dir/eco_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]

write_final

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

read_reference_parasitics $layout_dir/final.spef {slow fast}
puts "After the ECO, extraction, both corners"
puts [timing_summary]
puts [format "  hold worst slack %.1f ps, %d slew violations" [hold_slack] [slew_violations]]
puts "Rule check: $violations violations, $antenna_nets antenna nets"

if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 85 "The ECO route left $violations violations and $antenna_nets antenna nets."
}
