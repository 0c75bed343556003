# ==============================================================================
# loss_paths.tcl : routed worst paths of the listed endpoints
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting THREADS 4]

set database   [setting DATABASE ""]
set parasitics [setting PARASITICS ""]
set endpoints  [setting ENDPOINTS ""]
set output     [setting OUTPUT ""]

if {![file exists $database]} {
  utl::error FLW 110 "No routed database '$database'."
}
if {![file exists $parasitics]} {
  utl::error FLW 111 "No extracted parasitics '$parasitics'."
}
if {![file exists $endpoints]} {
  utl::error FLW 112 "No endpoint list '$endpoints'."
}
if {$output eq ""} {
  utl::error FLW 113 "OUTPUT names no file."
}

# ------------------------------------------------------------------------------
# Routed block at the slow corner
# ------------------------------------------------------------------------------

# The SPEF is the one that the extraction session wrote for this database,
# read back instead of extracting the block a second time.
read_slow_libraries
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $parasitics

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc object_of {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Arrival of the launching clock edge at the register or macro behind the
# startpoint, taken from the edge of its clock-to-output arc.
proc register_launch {start} {
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] != 1} {
    utl::error FLW 114 "[get_full_name $start] has [llength $clock_pins] register clock pins."
  }
  set clock_pin [lindex $clock_pins 0]
  set from ""
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge to_pin] eq $start} {
      set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$from ni {rise fall}} {
    utl::error FLW 115 "No clock arc from [get_full_name $clock_pin] to [get_full_name $start]."
  }
  return [get_property $clock_pin arrival_max_$from]
}

# An input port launches at the arrival of its input delay's reference pin,
# which the path report gives as the external delay line less its increment.
proc port_launch {start endpoint} {
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $endpoint -format full_clock_expanded -digits 3
  }
  set number {[-+]?[0-9]+(?:\.[0-9]+)?}
  set lines [regexp -all -inline -line "^\\s*($number)\\s+($number)\\s+\[\\^v\]?\\s*input external delay\$" $text]
  if {[llength $lines] != 3} {
    utl::error FLW 116 "No single input external delay on the path from [get_full_name $start]."
  }
  lassign $lines - increment time
  return [expr {$time - $increment}]
}

# ------------------------------------------------------------------------------
# Worst routed path of each endpoint
# ------------------------------------------------------------------------------

set source [open $endpoints]
set names [split [string trim [read $source]] \n]
close $source

set channel [open $output w]
puts $channel [join {endpoint endpoint_cell startpoint startpoint_cell slack hold_cells hold_delay
                     other_hb_delay launch_arrival capture_arrival crpr clock_part data_delay} "\t"]
foreach name $names {
  set endpoint [object_of $name]
  if {$endpoint eq ""} {
    utl::error FLW 118 "Endpoint $name is not in $database."
  }
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 119 "No setup path reaches $name."
  }
  set start [get_property $path startpoint]

  # Hold buffers are the instances that the hold repair names hold<N>; other
  # HB cells on the path come from buffering and are summed apart.
  set hold_cells 0
  set hold_delay 0.0
  set other_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      if {[regexp {^hold[0-9]+/} [get_full_name $pin]]} {
        incr hold_cells
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      } elseif {[string match HB* [cell_of $pin]]} {
        set other_delay [expr {$other_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }

  if {[get_property $start is_port]} {
    set launch [port_launch $start $endpoint]
  } else {
    set launch [register_launch $start]
  }
  set capture [picoseconds [$path target_clk_delay]]
  set crpr    [picoseconds [$path check_crpr]]
  set arrival [get_property $path arrival]

  puts $channel [join [list $name [cell_of $endpoint] [get_full_name $start] [cell_of $start] \
                         [format %.3f [get_property $path slack]] $hold_cells \
                         [format %.3f $hold_delay] [format %.3f $other_delay] \
                         [format %.3f $launch] [format %.3f $capture] [format %.3f $crpr] \
                         [format %.3f [expr {$launch - $capture - $crpr}]] \
                         [format %.3f [expr {$arrival - $launch}]]] "\t"]
}
close $channel

puts "Loss paths: [llength $names] endpoints, $output"
