# ==============================================================================
# eco_weak_drive.tcl : deliberate test bug, weak drives on critical paths
# ==============================================================================

source flow/common.tcl

# The database is overwritten in place, so a stage folder is refused.
if {[file exists $layout_dir/trimmed.stamp]} {
  utl::error FLW 120 "$layout_dir is a stage folder; plant only in a copy of trimmed.odb."
}

set faults        [setting ECO_PLANT {setup slew}]
foreach fault $faults {
  if {$fault ni {setup slew}} {
    utl::error FLW 126 "Unknown fault '$fault' in ECO_PLANT; setup and slew are known."
  }
}

set slack_target  -40.0
set path_tries    200
set slew_paths    2000
set slew_tries    100
set slew_margin   20.0

# ------------------------------------------------------------------------------
# Routed block at the slow corner, extracted
# ------------------------------------------------------------------------------

read_slow_libraries
read_db $layout_dir/trimmed.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_thread_count 4
read_reference_parasitics $layout_dir/plant.spef

proc setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
}

# ------------------------------------------------------------------------------
# Masters of one function by drive
# ------------------------------------------------------------------------------

# Function, drive and flavour from the kit's names (NAND2xp33_ASAP7_75t_L)
proc parse_master {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(L|SL)$} $name -> function drive flavour]} {
    return {}
  }
  if {[string index $drive 0] eq "p"} {
    set drive 0$drive
  }
  return [list $function [string map {p .} $drive] $flavour]
}

set family [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set parsed [parse_master [$master getName]]
    if {$parsed ne {} && [get_lib_cells -quiet */[$master getName]] ne ""} {
      dict lappend family [lindex $parsed 0] $master
    }
  }
}

# A weaker master has a lower drive, or the same drive in the slower
# flavour. Drives differ by 0.08 or more, so the flavour never outweighs one.
proc strength {parsed} {
  return [expr {[lindex $parsed 1] * 100 + ([lindex $parsed 2] eq "SL")}]
}

# The weakest master of the same function and footprint, or none, so that
# the swap moves no cell and overlaps nothing.
proc weakest_twin {master} {
  set parsed [parse_master [$master getName]]
  if {$parsed eq {}} {
    return ""
  }
  set weakest ""
  set lowest  [strength $parsed]
  foreach twin [dict get $::family [lindex $parsed 0]] {
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    set twin_strength [strength [parse_master [$twin getName]]]
    if {$twin_strength < $lowest} {
      set weakest $twin
      set lowest  $twin_strength
    }
  }
  return $weakest
}

# Logic cells that drive a stage of the path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set name  [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set iterm  [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set master [[$inst getMaster] getName]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [is_register $master] ||
        [regexp {^ICG} $master]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Weak drives
# ------------------------------------------------------------------------------

proc endpoint_slack {pin} {
  set worst [find_timing_paths -path_delay max -to $pin -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $worst 0] slack]
}

# Swaps each cell that has a weaker twin, and returns the cells with their
# old masters.
proc weaken {cells} {
  set changes {}
  foreach inst $cells {
    set twin [weakest_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set master [$inst getMaster]
    if {![$inst swapMaster $twin]} {
      utl::error FLW 122 "[$inst getName] cannot take [$twin getName]."
    }
    lappend changes $inst $master
  }
  return $changes
}

proc restore {changes} {
  foreach {inst master} $changes {
    $inst swapMaster $master
  }
}

set setup_before [setup_slack]
set slew_before  [sta::max_slew_check_slack]
set swapped      [dict create]

# Endpoints and cells of the worst paths are listed first, since a swap
# updates the timing under the paths found. Each path is tried in turn: it
# keeps its weak cells once its endpoint falls below the target, and is
# restored otherwise.
if {"setup" in $faults} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_tries -endpoint_path_count 1 \
                  -sort_by_slack] {
    lappend candidates [get_property $path endpoint] [path_cells $path]
  }
  set planted ""
  foreach {pin cells} $candidates {
    set changes [weaken $cells]
    if {[llength $changes] == 0} {
      continue
    }
    if {[endpoint_slack $pin] < $slack_target} {
      set planted $pin
      foreach {inst master} $changes {
        dict set swapped [$inst getName] $inst
        puts "eco_weak_drive: [$inst getName] [$master getName] to [[$inst getMaster] getName]"
      }
      break
    }
    restore $changes
  }
  if {$planted eq ""} {
    utl::error FLW 123 "Weak drives take none of the $path_tries worst paths below $slack_target ps."
  }
  puts [format "eco_weak_drive: setup path to %s, %.1f ps" [get_full_name $planted] [endpoint_slack $planted]]
}

# ------------------------------------------------------------------------------
# Slew violation
# ------------------------------------------------------------------------------

# A driver of a heavy data net takes its weakest twin, heaviest net first,
# until a slew passes its limit by the margin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {"slew" in $faults} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $slew_paths -endpoint_path_count 1 \
                  -sort_by_slack] {
    foreach inst [path_cells $path] {
      set net [output_net $inst]
      if {$net ne "NULL" && ![dict exists $swapped [$inst getName]] && [weakest_twin [$inst getMaster]] ne ""} {
        dict set drivers [$inst getName] [list $inst [get_property [get_nets [$net getName]] capacitance]]
      }
    }
  }
  set slew_cell ""
  foreach entry [lrange [lsort -real -decreasing -index 1 [dict values $drivers]] 0 [expr {$slew_tries - 1}]] {
    set inst    [lindex $entry 0]
    set changes [weaken [list $inst]]
    if {[sta::max_slew_check_slack] < -$slew_margin} {
      set slew_cell $inst
      dict set swapped [$inst getName] $inst
      puts [format "eco_weak_drive: %s %s to %s, load %.1f fF" [$inst getName] [[lindex $changes 1] getName] \
              [[$inst getMaster] getName] [lindex $entry 1]]
      break
    }
    restore $changes
  }
  if {$slew_cell eq ""} {
    utl::error FLW 125 "No weak driver of the $slew_tries heaviest data nets breaks the slew limit by $slew_margin ps."
  }
}

# ------------------------------------------------------------------------------
# Routing of the weakened cells' nets
# ------------------------------------------------------------------------------

# The weak masters have other pin shapes, so their nets are routed anew.
set nets [dict create]
dict for {name inst} $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc           $layout_dir/plant_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

set violations 0
if {[file exists $layout_dir/plant_drc.rpt]} {
  set channel [open $layout_dir/plant_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $layout_dir/plant_antenna.rpt]
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 124 "The planted nets routed with $violations violations and $antenna_nets antenna nets."
}

write_db $layout_dir/trimmed.odb

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Timed on the extraction of the routing before the swaps
puts [format "eco_weak_drive: %d cells weakened, %d nets routed anew, %d violations, %d antenna nets" \
        [dict size $swapped] [dict size $nets] $violations $antenna_nets]
puts [format "eco_weak_drive: slow corner, worst setup slack %.1f ps before, %.1f ps after" \
        $setup_before [setup_slack]]
puts [format "eco_weak_drive: slow corner, worst slew slack %.1f ps before, %.1f ps after, %d slew violations" \
        $slew_before [sta::max_slew_check_slack] [sta::max_slew_violation_count]]
