# ==============================================================================
# common.tcl : settings and procedures shared by the layout stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set root_dir    [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A closure setting of a stage: the block's own value where its settings
# file sets closure(NAME), else the stage's value, which is qot's
proc closure {name default} {
  if {[info exists ::closure($name)]} {
    return $::closure($name)
  }
  return $default
}

# The block's own values (flow/blocks) and its pin table, stage margins and
# wire estimates; qot's when the environment names none
set layout_settings  [setting LAYOUT_SETTINGS $flow_dir/blocks/qot.tcl]
set pin_table        [setting PIN_TABLE       $flow_dir/pins.txt]
set margin_file      [setting MARGIN_FILE     $flow_dir/margins.tcl]
set rc_estimate_file [setting RC_ESTIMATE     $flow_dir/rc_estimate.tcl]
source $layout_settings

set tech_file   [setting TECH_TCL   $root_dir/build/tech/tech.tcl]
set netlist     [setting NETLIST    $root_dir/build/synth/qot.v]
set func_sdc    [setting FUNC_SDC   $root_dir/constraints/qot_func.sdc]
set layout_dir  [setting LAYOUT_DIR $root_dir/build/layout]

source $tech_file
file mkdir $layout_dir

# ------------------------------------------------------------------------------
# Layers and supplies
# ------------------------------------------------------------------------------

set pin_layer_across    M4
set pin_layer_along     M5
set power_net           VDD
set ground_net          VSS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set macro_halo      1.5
set min_row_length  14.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count   16
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set asynchronous_ports {rst_n s_axi_aresetn}

# ------------------------------------------------------------------------------
# Views and stage databases
# ------------------------------------------------------------------------------

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_slow_libraries {} {
  foreach lib $::libs_slow {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_slow_libraries
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# The per-layer values fitted to extraction of a routed run; the platform's
# values of the technology set-up are kept only as the fit's starting point.
proc set_parasitic_estimates {} {
  source $::rc_estimate_file
}

proc set_platform_estimates {} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $::via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  foreach {layer resistance} $::power_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
  set_wire_rc -signal -resistance [lindex $::wire_rc_signal 0] -capacitance [lindex $::wire_rc_signal 1]
  set_wire_rc -clock  -resistance [lindex $::wire_rc_clock 0]  -capacitance [lindex $::wire_rc_clock 1]
}

# The router's own extraction gives about 10% more wire capacitance than the
# sign-off, so the block is extracted by OpenROAD in a session of its own
# (extract.tcl), from a DEF written beside the SPEF, and the SPEF is read
# back, to each of the given corners.
proc read_reference_parasitics {spef {corners {}}} {
  set base    [file rootname $spef]
  set def     $base.extract.def
  set log     $base.extract.log
  set command [setting OPENROAD openroad]
  set start   [clock milliseconds]
  file delete -force $spef
  write_def $def
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef TECH_TCL=$::tech_file \
                {*}$command -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& $log}] ||
      ![file isfile $spef]} {
    catch {puts [exec tail -n 20 $log]}
    utl::error FLW 53 "The extraction of $def failed, log $log."
  }
  file delete $def
  puts [format "Extraction by OpenROAD: %s, %.1f s" $spef [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Cell queries
# ------------------------------------------------------------------------------

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Plain flop to scan flop of the same flavour and drive (QN stays QN).
proc scan_equivalent {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_$flavour
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(DFF|DHL|DLL|SDF)} $master_name]
}

proc is_buffer_or_inverter {master_name} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7_75t_[A-Z]+$} $master_name]
}

# Flops whose D input comes from an asynchronous port through buffers and
# inverters only, the first stages of the reset synchronizers.
proc synchronizer_first_stages {} {
  set first_stages {}
  foreach port_name $::asynchronous_ports {
    set bterm [[block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 1 "Asynchronous port $port_name is missing or unconnected."
    }
    set nets [list [$bterm getNet]]
    set found 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer_or_inverter $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages $inst
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 2 "No synchronizer flop found behind port $port_name."
    }
  }
  return $first_stages
}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

proc check_supply_pins {args} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are not on a supply net."
  }
  foreach net_name [list $::power_net $::ground_net] {
    check_power_grid -net $net_name {*}$args
  }
}

proc check_macros {} {
  set core    [[block] getCoreArea]
  set grid    [[[ord::get_db] getTech] getManufacturingGrid]
  set macros  [macro_instances]
  set faults  0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "  macro [$inst getName] is not fixed"
      incr faults
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      puts "  macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  macro [$inst getName] lies outside the core"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "  macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 4 "$faults macro placement faults."
  }
}

# ------------------------------------------------------------------------------
# Constraints and reports
# ------------------------------------------------------------------------------

# A constraint that names an object the design lacks fails the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|does nothing} $messages]
  if {$unmatched > 0} {
    utl::error FLW 50 "$unmatched constraints in $sdc match nothing."
  }
}

# check_setup also lists endpoints that only a set_max_delay bounds (the
# reset synchronizers' first stages); an endpoint counts as unconstrained only
# if no timed path reaches it.
proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $findings] ne ""} {
    puts $findings
    utl::error FLW 51 "The constraints leave gaps (check_setup)."
  }

  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained {}
  foreach line [split $findings \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || [llength [find_timing_paths -path_delay max -to $endpoint]] == 0} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] > 0} {
    puts "  [join [lrange $unconstrained 0 19] "\n  "]"
    utl::error FLW 52 "[llength $unconstrained] endpoints are unconstrained."
  }
}

proc clock_names {} {
  return [lmap clock [all_clocks] {get_full_name $clock}]
}

proc timing_summary {} {
  set lines {}
  foreach clock [lsort [clock_names]] {
    set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set worst   [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set wns     [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns     0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend lines [format "  %-10s worst slack %9.1f ps  total negative slack %11.1f ps  failing endpoints %6d" \
                     $clock $wns $tns [llength $failing]]
  }
  return [join $lines \n]
}

proc report_placement_timing {file {estimates "placement estimates"}} {
  set summary [timing_summary]
  puts "Timing at the slow corner, $estimates"
  puts $summary

  set worst {}
  foreach clock [clock_names] {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 20 \
                    -endpoint_path_count 1] {
      lappend worst [list [get_property $path slack] $path]
    }
  }
  set worst [lrange [lsort -real -index 0 $worst] 0 19]

  set channel [open $file w]
  puts $channel "Timing at the slow corner, $estimates\n\n$summary\n"
  puts $channel "Worst endpoints\n"
  foreach pair $worst {
    set path [lindex $pair 1]
    puts $channel [format "  %9.1f  %-10s %-60s <- %s" [lindex $pair 0] \
      [get_full_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $channel

  foreach clock [clock_names] {
    with_output_to_variable paths {
      report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout capacitance slew input_pins} -digits 1
    }
    set channel [open $file a]
    puts $channel "\nWorst paths of $clock\n$paths"
    close $channel
  }
}

# Overflow from the total row of the last congestion table that the global
# route prints. No figure fails the stage.
proc overflow_of {messages} {
  set overflow ""
  foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    utl::error FLW 70 "The global route gave no overflow figure."
  }
  return $overflow
}

proc report_utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts "Utilization"
  puts [format "  cells and taps    %7d  %9.1f um2" $cells $cell_area]
  puts [format "  macros                     %9.1f um2" $macro_area]
  puts [format "  core                       %9.1f um2" $core_area]
  puts [format "  utilization                %9.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Drawn by OpenROAD from a DEF, without the supply straps and pins, which
# would hide the cells.
proc draw_layout {def image} {
  read_physical_views
  read_def $def
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  save_image -resolution 0.08 $image
}

# ------------------------------------------------------------------------------
# Clock model before the tree
# ------------------------------------------------------------------------------

# Before the tree the clocks are ideal. The model gives each clock its
# insertion target as latency, brings the clock pin of each gate ahead by
# its branch, and adds the tree's OCV to the setup uncertainty, so that
# placement times what the routed block will. The targets, branches and OCV
# are the block's settings. The latency on a gate's pin also holds for the
# registers behind it, which are thus timed early too; giving the gates'
# outputs the target again moved the register clock's skew over its limit
# (runs E1 to E3).
proc model_tree_clocks {} {
  foreach {clock latency} $::insertion_targets {
    set_clock_latency $latency [get_clocks $clock]
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_sources [get_full_name [get_cells -quiet -of_objects $pin]]
    }
  }
  set gates 0
  foreach inst [instances_of $::clock_gate_cell] {
    set net [[$inst findITerm GCLK] getNet]
    if {[$inst getName] in $clock_sources || $net eq "NULL"} {
      continue
    }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set clocks [lmap c [get_property $clock_pin clocks] {get_full_name $c}]
    if {[llength $clocks] != 1} {
      continue
    }
    set ahead $::register_gate_ahead
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set ahead $::macro_gate_ahead
      }
    }
    set_clock_latency [expr {[dict get $::insertion_targets [lindex $clocks 0]] - $ahead}] $clock_pin
    incr gates
  }
  set_clock_uncertainty -setup [expr {35.0 + $::tree_ocv_setup}] [all_clocks]
  puts "Clock model: insertion targets, $gates gate clock pins ahead, setup uncertainty +$::tree_ocv_setup ps"
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# Commands of the router's own stand in tools/layout_hooks.tcl. A hook that
# the file does not define is skipped, and the log says so.
proc run_hook {name} {
  set file [file join $::root_dir tools layout_hooks.tcl]
  if {[info procs ::hook_$name] eq "" && [file isfile $file]} {
    uplevel #0 [list source $file]
  }
  if {[info procs ::hook_$name] eq ""} {
    puts "Hook $name: not defined, skipped"
    return
  }
  ::hook_$name
  puts "Hook $name: done"
}
