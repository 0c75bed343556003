# ==============================================================================
# views_check.tcl : reads the hand-off views back against the port list
# ==============================================================================

source $env(TECH_TCL)

set check         $env(CHECK)
set views_dir     $env(VIEWS_DIR)
set port_list     $env(PORT_LIST)
set untimed_ports $env(UNTIMED_PORTS)
set design_name   qot
set faults        0

proc fault {message} {
  global faults
  if {$faults < 20} {
    puts "  fault: $message"
  }
  incr faults
}

# ------------------------------------------------------------------------------
# Port list of the finished database
# ------------------------------------------------------------------------------

set die_size {}
set ports    [dict create]
set channel  [open $port_list]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    die  { set die_size [lrange $line 1 2] }
    port { dict set ports [lindex $line 1] [lrange $line 2 3] }
  }
}
close $channel
if {[llength $die_size] != 2 || [dict size $ports] == 0} {
  puts "View check $check: the port list $port_list is incomplete"
  exit 1
}

# Runs a reader; an error or a warning from it is a fault.
proc read_view {description script} {
  sta::redirect_string_begin
  set failed   [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fault "$description does not read: $error"
    return 0
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  foreach warning $warnings {
    fault "$description: $warning"
  }
  return [expr {[llength $warnings] == 0}]
}

proc signal_ports {} {
  dict filter $::ports script {name value} {expr {[lindex $value 1] ni {POWER GROUND}}}
}

# Direction as OpenSTA spells it
proc timer_direction {io_type} {
  return [dict get {INPUT input OUTPUT output INOUT bidirect} $io_type]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

proc check_abstract {} {
  set lef $::views_dir/$::design_name.lef
  read_lef $::tech_lef
  if {[catch {read_lef $lef} message]} {
    fault "$lef does not read: $message"
    return
  }
  set master [[ord::get_db] findMaster $::design_name]
  if {$master eq "NULL"} {
    fault "$lef has no macro $::design_name"
    return
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  foreach axis {0 1} size [list [$master getWidth] [$master getHeight]] {
    set expected [expr {round([lindex $::die_size $axis] * $dbu)}]
    if {abs($size - $expected) > 1} {
      fault "macro size [expr {double($size) / $dbu}] um against the die's [lindex $::die_size $axis] um"
    }
  }

  set supply_layer [lindex $::power_layers end]
  dict for {name value} $::ports {
    lassign $value io_type sig_type
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fault "pin $name is missing"
      continue
    }
    if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type} {
      fault "pin $name is [$mterm getIoType] [$mterm getSigType], not $io_type $sig_type"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[llength $layers] == 0} {
      fault "pin $name has no shape"
    } elseif {$sig_type in {POWER GROUND} && $supply_layer ni $layers} {
      fault "supply pin $name has no shape on $supply_layer"
    }
  }
  foreach mterm [$master getMTerms] {
    if {![dict exists $::ports [$mterm getName]]} {
      fault "pin [$mterm getName] is not a port of the block"
    }
  }
  puts "Abstract: [llength [$master getMTerms]] pins, [dict size $::ports] ports"
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and timing model at one corner
# ------------------------------------------------------------------------------

proc check_netlist {libraries} {
  set netlist $::views_dir/$::design_name.v
  foreach lib $libraries {
    read_liberty $lib
  }
  if {![read_view "netlist $netlist" {read_verilog $netlist; link_design $::design_name}]} {
    return 0
  }

  set design_ports [dict create]
  foreach port [get_ports *] {
    dict set design_ports [get_full_name $port] [get_property $port direction]
  }
  dict for {name value} [signal_ports] {
    if {![dict exists $design_ports $name]} {
      fault "netlist port $name is missing"
    } elseif {[dict get $design_ports $name] ne [timer_direction [lindex $value 0]]} {
      fault "netlist port $name is [dict get $design_ports $name]"
    }
  }
  if {[dict size $design_ports] != [dict size [signal_ports]]} {
    fault "netlist has [dict size $design_ports] ports, the block [dict size [signal_ports]]"
  }

  # Every instance has a Liberty cell with signal pins
  set pin_counts [dict create]
  set instances  0
  foreach inst [get_cells *] {
    set cell_name [get_property $inst ref_name]
    if {![dict exists $pin_counts $cell_name]} {
      set lib_cell [get_lib_cells -quiet */$cell_name]
      dict set pin_counts $cell_name \
        [expr {$lib_cell eq "" ? -1 : [llength [get_lib_pins -of_objects [lindex $lib_cell 0]]]}]
    }
    switch -- [dict get $pin_counts $cell_name] {
      -1 { fault "instance [get_full_name $inst] of $cell_name has no Liberty cell" }
      0  { fault "instance [get_full_name $inst] of $cell_name is physical only" }
    }
    incr instances
  }
  puts "Netlist: $instances instances, [dict size $design_ports] ports"
  return 1
}

proc check_parasitics {corner} {
  set spef $::views_dir/${::design_name}_$corner.spef
  if {![read_view "parasitics $spef" {read_spef $spef}]} {
    return
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "the annotation report has no counts of unannotated drivers"
    return
  }

  # A driver without a load has no wire to extract.
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fault "unannotated driver $name is not in the netlist"
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      if {$net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      fault "driver $name has $loads loads but no parasitics"
    }
  }
  if {$partial > 0} {
    fault "$partial drivers are annotated only in part"
  }
  puts "Parasitics: $unannotated drivers unannotated, $unloaded of them without load, $partial annotated in part"
}

proc check_model {corner} {
  set lib $::views_dir/${::design_name}_$corner.lib
  if {![read_view "timing model $lib" {read_liberty $lib}]} {
    return
  }
  set lib_cell [get_lib_cells -quiet ${::design_name}_$corner/$::design_name]
  if {$lib_cell eq ""} {
    fault "$lib has no cell $::design_name"
    return
  }

  # Arc roles by bit, from and to. A clock tree arc has no related pin.
  set arcs [dict create]
  foreach arc_set [lindex [get_timing_edges -of_objects $lib_cell] 0] {
    foreach port [list [$arc_set from] [$arc_set to]] {
      if {$port ne "NULL"} {
        dict lappend arcs [get_name $port] [$arc_set role]
      }
    }
  }

  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name] && [llength [dict keys $::ports "$name\\\[*"]] == 0} {
      fault "model pin $name is not a port of the block"
    }
  }

  # A port without arcs passes only if the netlist leaves it without load or
  # ties it, or the functional mode holds it by case analysis.
  set timed    0
  set untimed  [dict create]
  dict for {name value} [signal_ports] {
    if {![dict exists $pins $name]} {
      fault "model pin $name is missing"
      continue
    }
    if {[dict get $pins $name] ne [timer_direction [lindex $value 0]]} {
      fault "model pin $name is [dict get $pins $name]"
    }
    if {[dict exists $arcs $name]} {
      incr timed
      continue
    }
    set reason [untimed_reason $name]
    if {$reason eq ""} {
      fault "model pin $name has no arc"
    } else {
      dict incr untimed $reason
    }
  }
  puts "Timing model: [dict size [signal_ports]] ports, $timed with arcs, without arcs:\
        [join [lmap {reason count} $untimed {string cat $count " " $reason}] {, }]"
}

proc untimed_reason {name} {
  if {$name in $::untimed_ports} {
    return "held by case analysis"
  }
  # The netlist names each port's net after the port.
  set port [get_ports $name]
  set net  [get_nets -quiet $name]
  if {$net eq ""} {
    return [expr {[get_property $port direction] eq "input" ? "unloaded" : ""}]
  }
  if {$name ni [lmap item [get_ports -quiet -of_objects $net] {get_name $item}]} {
    return ""
  }
  set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[get_property $port direction] eq "input" && [llength $loads] == 0} {
    return "unloaded"
  }
  set tie_cells [list [lindex $::tie_high_cell 0] [lindex $::tie_low_cell 0]]
  if {[get_property $port direction] eq "output" && [llength $drivers] == 1
      && [get_property [get_cells -of_objects $drivers] ref_name] in $tie_cells} {
    return "tied"
  }
  return ""
}

proc check_constraints {mode} {
  set sdc $::views_dir/${::design_name}_$mode.sdc
  if {![read_view "constraints $sdc" {read_sdc $sdc}]} {
    return
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    fault "$sdc defines no clock"
  }
  puts "Constraints $mode: clocks [join $clocks {, }]"
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# The abstract is read in OpenROAD, the rest in OpenSTA. The shift mode's
# constraints get a session of their own, since OpenSTA keeps one mode.
switch $check {
  abstract {
    check_abstract
  }
  shift {
    if {[check_netlist $libs_slow]} {
      check_constraints shift
    }
  }
  slow - typical - fast {
    if {[check_netlist [set libs_$check]]} {
      check_parasitics $check
      check_model $check
      check_constraints func
    }
  }
  default {
    fault "unknown check $check"
  }
}

puts "View check $check: $faults faults"
if {$faults > 0} {
  exit 1
}
