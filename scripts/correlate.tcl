# ==============================================================================
# correlate.tcl : stage timing and parasitics for correlation
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting THREADS 4]

set database   [setting DATABASE ""]
set parasitics [setting PARASITICS extraction]
set rc_file    [setting RC_FILE ""]
set output     [setting OUTPUT ""]
set reference  [setting REFERENCE_PATHS ""]
set path_count [setting PATH_COUNT 500]
set propagated [setting PROPAGATED_CLOCKS 1]
set clock_model [setting CLOCK_MODEL 1]

if {![file exists $database]} {
  utl::error FLW 100 "No database '$database' to correlate."
}
if {$output eq ""} {
  utl::error FLW 101 "OUTPUT names no file prefix."
}
if {$parasitics ni {placement global_routing extraction sensitivity}} {
  utl::error FLW 102 "Unknown parasitics '$parasitics'."
}
if {$clock_model ni {0 1}} {
  utl::error FLW 108 "CLOCK_MODEL is '$clock_model', not 0 or 1."
}
if {$rc_file ne "" && ![file exists $rc_file]} {
  utl::error FLW 103 "No estimate file '$rc_file'."
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

read_slow_libraries
read_db $database
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints $func_sdc
# Placement is timed with the clock model of the flow's placement stage, or
# with ideal clocks for a layout whose placement had none (CLOCK_MODEL 0).
if {!$propagated && $clock_model} {
  model_tree_clocks
}

# The fitted file stands alone, as in the layout stages that source it
if {$rc_file eq ""} {
  set_platform_estimates
} else {
  source $rc_file
}

# ------------------------------------------------------------------------------
# Sensitivities for the fit
# ------------------------------------------------------------------------------

# The estimates are linear in each value, but the placement estimate prices
# clock trunks by their layers and falls back to other values where one is
# 0. Each value is therefore raised by half from the set in force, one at a
# time, and the change of every net in the SPEFs over the step gives its
# length as the estimate counts it.
set step_share 0.5

proc layer_values {layer} {
  if {[info exists ::rc_layer($layer)]} {
    return $::rc_layer($layer)
  }
  foreach {name resistance capacitance} $::layer_rc {
    if {$name eq $layer} {
      return [list $resistance $capacitance]
    }
  }
  utl::error FLW 105 "No values for layer $layer."
}

proc wire_values {} {
  if {[info exists ::rc_wire_signal]} {
    return $::rc_wire_signal
  }
  lassign $::wire_rc_signal resistance capacitance
  return [list $resistance $capacitance $resistance $capacitance]
}

proc via_values {} {
  if {[info exists ::rc_via]} {
    return [array get ::rc_via]
  }
  return $::via_rc
}

proc raise_vias {} {
  foreach {via resistance} [via_values] {
    set_layer_rc -via $via -resistance [expr {$resistance * (1 + $::step_share)}]
  }
  return [list $::step_share 0]
}

proc raise_layer {layer} {
  lassign [layer_values $layer] resistance capacitance
  set_layer_rc -layer $layer -resistance [expr {$resistance * (1 + $::step_share)}] \
    -capacitance [expr {$capacitance * (1 + $::step_share)}]
  return [list [expr {$resistance * $::step_share}] [expr {$capacitance * $::step_share}]]
}

proc raise_wire {direction} {
  lassign [wire_values] h_resistance h_capacitance v_resistance v_capacitance
  set resistance_step  [expr {[set ${direction}_resistance] * $::step_share}]
  set capacitance_step [expr {[set ${direction}_capacitance] * $::step_share}]
  set ${direction}_resistance  [expr {[set ${direction}_resistance] + $resistance_step}]
  set ${direction}_capacitance [expr {[set ${direction}_capacitance] + $capacitance_step}]
  set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  return [list $resistance_step $capacitance_step]
}

proc restore_estimates {} {
  if {$::rc_file eq ""} {
    set_platform_estimates
  } else {
    source $::rc_file
  }
}

if {$parasitics eq "sensitivity"} {
  set routing_layers [lmap {layer resistance capacitance} $layer_rc {set layer}]
  set steps [open $output.steps.tsv w]
  puts $steps "value\tresistance_step\tcapacitance_step"

  estimate_parasitics -global_routing -spef_file $output.global_routing.base.spef
  estimate_parasitics -placement      -spef_file $output.placement.base.spef
  foreach layer $routing_layers {
    puts $steps [join [list $layer {*}[raise_layer $layer]] "\t"]
    estimate_parasitics -global_routing -spef_file $output.global_routing.$layer.spef
    estimate_parasitics -placement      -spef_file $output.placement.$layer.spef
    restore_estimates
  }
  puts $steps [join [list vias {*}[raise_vias]] "\t"]
  estimate_parasitics -global_routing -spef_file $output.global_routing.vias.spef
  estimate_parasitics -placement      -spef_file $output.placement.vias.spef
  restore_estimates
  foreach direction {h v} {
    puts $steps [join [list $direction {*}[raise_wire $direction]] "\t"]
    estimate_parasitics -placement -spef_file $output.placement.$direction.spef
    restore_estimates
  }
  close $steps

  set channel [open $output.clock_nets.txt w]
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel

  # Input pin loads in fF, for the wire delays of the fit
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set channel [open $output.pin_loads.tsv w]
  puts $channel "cell\tpin\tcapacitance"
  foreach master [lsort [dict keys $masters]] {
    foreach port [get_lib_pins -quiet */$master/*] {
      if {[get_property $port direction] eq "input"} {
        puts $channel [join [list $master [get_property $port name] \
                               [format %.4f [get_property $port capacitance]]] "\t"]
      }
    }
  }
  close $channel
  puts "Sensitivities: $output.*.spef"
  exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

switch $parasitics {
  placement {
    estimate_parasitics -placement -spef_file $output.spef
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $output.spef
  }
  extraction {
    read_reference_parasitics $output.spef
  }
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc object_of {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# Data path delay counts from the launching pin (register output or input
# port) to the endpoint, so clock insertion stays out of it.
proc path_fields {path} {
  set points [get_property $path points]
  set pins   [lmap point $points {get_full_name [get_property $point pin]}]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  return [list [format %.3f [get_property $path slack]] [format %.3f $arrival] \
            [format %.3f [expr {$arrival - $launch}]] $pins]
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

set slacks [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
    dict set slacks $endpoint $slack
  }
}
if {[dict size $slacks] == 0} {
  utl::error FLW 104 "No timed endpoint in $database."
}
set channel [open $output.endpoints.tsv w]
puts $channel "endpoint\tslack"
dict for {endpoint slack} $slacks {
  puts $channel [format "%s\t%.3f" $endpoint $slack]
}
close $channel

# ------------------------------------------------------------------------------
# Worst paths, or the reference's paths timed again
# ------------------------------------------------------------------------------

set channel [open $output.paths.tsv w]
puts $channel "rank\tstartpoint\tendpoint\tslack\tarrival\tdelay\tsame_pins\tpins"

if {$reference eq ""} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path slack] $path]
  }
  set rank 0
  foreach pair [lrange [lsort -real -index 0 $worst] 0 [expr {$path_count - 1}]] {
    set path [lindex $pair 1]
    lassign [path_fields $path] slack arrival delay pins
    puts $channel [join [list [incr rank] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]] $slack $arrival $delay \
                           1 [join $pins " "]] "\t"]
  }
} else {
  set source [open $reference]
  gets $source header
  set missing 0
  set retimed 0
  while {[gets $source line] >= 0} {
    lassign [split $line "\t"] rank startpoint endpoint - - - - reference_pins
    set reference_pins [split $reference_pins " "]
    set from [object_of $startpoint]
    set to   [object_of $endpoint]
    if {$from eq "" || $to eq ""} {
      puts $channel [join [list $rank $startpoint $endpoint - - - - ""] "\t"]
      incr missing
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack] 0]
    set same 0
    if {$path ne ""} {
      lassign [path_fields $path] slack arrival delay pins
      set same [expr {$pins eq $reference_pins}]
    }

    # Another path between the same points won; time the reference's own
    # pins where they all still stand.
    if {!$same} {
      set throughs {}
      foreach name [lrange $reference_pins 1 end-1] {
        set pin [object_of $name]
        if {$pin eq ""} {
          set throughs ""
          break
        }
        lappend throughs -through $pin
      }
      if {$throughs ne ""} {
        set through_path [lindex [find_timing_paths -path_delay max -from $from {*}$throughs -to $to -sort_by_slack] 0]
        if {$through_path ne ""} {
          set path $through_path
          lassign [path_fields $path] slack arrival delay pins
          set same [expr {$pins eq $reference_pins}]
          incr retimed
        }
      }
    }
    if {$path eq ""} {
      puts $channel [join [list $rank $startpoint $endpoint - - - - ""] "\t"]
      incr missing
      continue
    }
    puts $channel [join [list $rank $startpoint $endpoint $slack $arrival $delay $same \
                           [join $pins " "]] "\t"]
  }
  close $source
  puts "Reference paths: $missing not found, $retimed timed through their own pins"
}
close $channel

puts "Correlation data: $output.endpoints.tsv, $output.paths.tsv, $output.spef"
