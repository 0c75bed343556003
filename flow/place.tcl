# ==============================================================================
# place.tcl : placement, scan stitching, repair and placement checks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

open_stage pdn
read_constraints $func_sdc
model_tree_clocks
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
run_hook power_aims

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
source $flow_dir/spares.tcl
global_connect

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

proc is_buffer_instance {inst} {
  return [get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# An input that reaches any cell but a buffer, or an output that a cell other
# than a buffer drives or that also feeds logic. Tie cells drive the constant
# outputs, which never switch.
proc needs_port_buffer {bterm} {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getITermCount] == 0} {
    return 0
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer_instance [$iterm getInst]]} {
        return 1
      }
    }
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in [list \
          [lindex $::tie_high_cell 0] [lindex $::tie_low_cell 0]]} {
      return 0
    }
  }
  if {[$net getITermCount] > 1} {
    return 1
  }
  return [expr {![is_buffer_instance [[lindex [$net getITerms] 0] getInst]]}]
}

# The clock port is left out: its trunk starts with a buffer at the pin.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set port_buffer BUFx2_ASAP7_75t_L
set mode_buffer BUFx4_ASAP7_75t_L

buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out the inputs held by case analysis, scan_en and
# test_mode, which get theirs here. The pins stay where the floorplan put them.
set inserted {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getName] ni $data_inputs || ![needs_port_buffer $bterm]} {
    continue
  }
  insert_buffer -buffer_cell $mode_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [port_location $bterm] -buffer_name port_buffer -net_name port_buffer
  lappend inserted [$bterm getName]
}
puts "Port buffers added by insert_buffer: [llength $inserted] ([join $inserted {, }])"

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

set unbuffered {}
foreach bterm [[block] getBTerms] {
  set clock_input [expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $data_inputs}]
  if {!$clock_input && [needs_port_buffer $bterm]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  utl::error FLW 25 "[llength $unbuffered] ports meet logic without a buffer: [join [lrange $unbuffered 0 9] {, }]"
}
