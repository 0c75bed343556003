# ==============================================================================
# place.tcl : placement, scan stitching, repair and placement checks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

open_stage pdn
read_constraints $func_sdc
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Each tied input gets its own tie cell beside it, so that no constant net
# spans the die (the macros' write masks and enables). A tie cell joins the
# bank fence of its load.
foreach tie [list $tie_high_cell $tie_low_cell] {
  repair_tie_fanout [join $tie /]
  foreach inst [instances_of [lindex $tie 0]] {
    set net [[$inst findITerm [lindex $tie 1]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set region [[$iterm getInst] getRegion]
      if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
    }
  }
}

set placement_density 0.60
global_placement -timing_driven -density $placement_density

# The bank fences guide global placement only. Repair, clock tree and hold
# buffers, which join no fence, need room in the channels too.
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}
save_stage global_place

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

puts "Scan stitching"
source $flow_dir/scan_stitch.tcl
global_connect

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

save_stage place
write_verilog $layout_dir/place.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_placement_timing $layout_dir/place_timing.rpt
report_utilization

# The drop is an estimate at the slow corner with a toggle rate of 0.2 and the
# macros' Liberty power; the sign-off figure comes from the routed block.
set slow_supply 0.63
set_power_activity -global -activity 0.2
puts "Static drop estimate"
foreach {net volts} [list $power_net $slow_supply $ground_net 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable analysis {
    analyze_power_grid -net $net
  }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $analysis -> drop
  puts [format "  %-4s worst drop %5.1f mV, %4.2f %% of %.2f V" $net [expr {1000 * $drop}] \
         [expr {100 * $drop / $slow_supply}] $slow_supply]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supply_pins
