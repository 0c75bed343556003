# ==============================================================================
# clock_report.tcl : insertion delay and skew of every clock
# ==============================================================================

# Sourced into a timing session that holds one corner, after the constraints
# with propagated clocks and the parasitics. Sinks are the clock pins of the
# flip-flops and macros; the pins of clock gates are not sinks.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Judged at the slow corner after extraction: the mean arrival, every sink's
# arrival without derates, and the skew with OCV over every sink
set clock_targets {
  core_clk  350.0
  axi_clk   420.0
}
set clock_mean_tolerance 10.0
set clock_sink_tolerance 40.0
set clock_skew_limit     80.0

# The plan's own, tighter skew target is reported beside the limit and not
# judged, so that a miss shows without failing the check
set clock_skew_target    78.0

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Clock pins of the flip-flops, and every clock pin of the macros, which
# include write clocks that launch nothing
proc clock_sinks {} {
  set pins [get_pins -hierarchical * -filter "is_register_clock == 1"]
  foreach name $::macro_cells {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin liberty_port]
        if {$port ne "" && [get_property $port is_clock] && [lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
      }
    }
  }

  set sinks [dict create]
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      dict lappend sinks "" $pin
      continue
    }
    foreach clock $clocks {
      dict lappend sinks [get_full_name $clock] $pin
    }
  }
  return $sinks
}

proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $::macro_cells $master] >= 0} {
    return macro
  }
  return register
}

# Cells between the clock source and a net; none means that the source
# drives the net without a tree.
proc clock_net_depth {net} {
  global clock_net_depths
  set name [get_full_name $net]
  if {[info exists clock_net_depths($name)]} {
    return $clock_net_depths($name)
  }
  set depth  0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    set depth 1
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] \
                     -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne "" && [llength [get_property $input clocks]] > 0} {
        set depth [expr {1 + [clock_net_depth $input_net]}]
        break
      }
    }
  }
  set clock_net_depths($name) $depth
  return $depth
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Writes the report and prints one FIGURE line for each figure. Returns the
# count of misses, judged only where the targets apply; stops with an error
# where no figure can be made. It removes the session's derates, so it runs
# last.
proc clock_report {file corner judged} {
  global clock_targets clock_mean_tolerance clock_sink_tolerance clock_skew_limit clock_skew_target

  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_full_name $clock] is ideal: the report needs a built tree"
    }
  }
  report_wns > /dev/null

  set sinks [clock_sinks]
  if {[dict exists $sinks ""]} {
    error "[llength [dict get $sinks ""]] register clock pins have no clock, the first\
      [get_full_name [lindex [dict get $sinks ""] 0]]"
  }
  dict for {name target} $clock_targets {
    if {![dict exists $sinks $name]} {
      error "clock $name has no sinks"
    }
  }

  # Shallow sinks show a missing tree
  dict for {name pins} $sinks {
    foreach pin $pins {
      if {[clock_net_depth [get_nets -of_objects $pin]] < 2} {
        error "sink [get_full_name $pin] of $name is driven without a clock tree"
      }
    }
  }

  # Arrivals with the derates, then without
  set late  [dict create]
  set early [dict create]
  set kinds [dict create]
  set slews [dict create]
  dict for {name pins} $sinks {
    dict set slews $name 0.0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      dict set kinds $pin_name [sink_kind $pin]
      dict set slews $name [expr {max([dict get $slews $name], [get_property $pin slew_max_rise])}]
      set arrival_late  [get_property $pin arrival_max_rise]
      set arrival_early [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]} {
        error "sink $pin_name of $name has no arrival"
      }
      dict set late  $name $pin_name $arrival_late
      dict set early $name $pin_name $arrival_early
    }
  }
  unset_timing_derate
  set nominal [dict create]
  dict for {name pins} $sinks {
    foreach pin $pins {
      dict set nominal $name [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }

  set misses 0
  set channel [open $file w]
  puts $channel "Clock arrivals at the $corner corner, rising edge, in ps\n"
  puts $channel [format "%-10s %6s %6s %8s %8s %8s %8s %8s %8s %8s  %s" \
    clock sinks macros earliest mean latest skew "with OCV" slew target verdict]

  set own_lines {}
  dict for {name arrivals} $nominal {
    set values  [dict values $arrivals]
    set count   [llength $values]
    set sorted  [lsort -real $values]
    set first   [lindex $sorted 0]
    set last    [lindex $sorted end]
    set mean    [expr {[tcl::mathop::+ {*}$values] / $count}]
    set skew    [expr {$last - $first}]
    set ocv     [expr {[tcl::mathfunc::max {*}[dict values [dict get $late $name]]] -
                       [tcl::mathfunc::min {*}[dict values [dict get $early $name]]]}]
    set macros  0
    foreach pin_name [dict keys $arrivals] {
      if {[dict get $kinds $pin_name] eq "macro"} {
        incr macros
      }
    }

    set verdict "-"
    set target  "-"
    if {[dict exists $clock_targets $name]} {
      set target [dict get $clock_targets $name]
      if {$judged} {
        set faults {}
        if {abs($mean - $target) > $clock_mean_tolerance} {
          lappend faults "mean"
        }
        if {$first < $target - $clock_sink_tolerance || $last > $target + $clock_sink_tolerance} {
          lappend faults "sinks"
        }
        if {$ocv > $clock_skew_limit} {
          lappend faults "skew"
        }
        set verdict [expr {[llength $faults] ? "miss ([join $faults {, }])" : "pass"}]
        incr misses [llength $faults]
      }
    }
    if {$ocv <= $clock_skew_target} {
      set own "met"
    } else {
      set own [format "missed by %.1f ps" [expr {$ocv - $clock_skew_target}]]
    }
    lappend own_lines [format "  %-10s %8.1f ps, %s" $name $ocv $own]
    puts "FIGURE clock_latency_${name}_${corner}_ps [format %.1f $mean]"
    puts "FIGURE clock_skew_${name}_${corner}_ps [format %.1f $ocv]"
    puts "FIGURE clock_slew_${name}_${corner}_ps [format %.1f [dict get $slews $name]]"
    puts $channel [format "%-10s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8s  %s" \
      $name $count $macros $first $mean $last $skew $ocv [dict get $slews $name] $target $verdict]
  }

  puts $channel "\nOwn target, skew with OCV of at most $clock_skew_target ps (not judged)"
  puts $channel [join $own_lines "\n"]

  dict for {name arrivals} $nominal {
    set ordered [lsort -real -stride 2 -index 1 $arrivals]
    puts $channel "\n$name earliest sinks"
    foreach {pin arrival} [lrange $ordered 0 9] {
      puts $channel [format "  %8.1f  %-8s %s" $arrival [dict get $kinds $pin] $pin]
    }
    puts $channel "$name latest sinks"
    foreach {pin arrival} [lrange $ordered end-9 end] {
      puts $channel [format "  %8.1f  %-8s %s" $arrival [dict get $kinds $pin] $pin]
    }
  }
  puts $channel "\nSkew is latest less earliest arrival without derates; with OCV it is the\
    latest late-derated less the earliest early-derated arrival, without CRPR.\
    Slew is the slowest edge at a sink. A clock passes with its mean arrival within\
    $clock_mean_tolerance ps of the target, every sink within $clock_sink_tolerance ps of it,\
    and skew with OCV of at most $clock_skew_limit ps."
  close $channel
  return $misses
}
