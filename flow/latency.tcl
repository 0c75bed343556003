# ==============================================================================
# latency.tcl : clock insertion delay trim by threshold flavour
# ==============================================================================

# Sourced after scripts/clock_report.tcl into a session with the slow corner.
# A trim cell changes between its L and SL twins, which share footprint and
# pins, so a routed database keeps its wires.

set trim_tolerance 2.0

# Mean arrival of a clock's sinks; the caller removes the derates
proc sink_mean {clock} {
  set arrivals [lmap pin [dict get [clock_sinks] $clock] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc flavour_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set twin ${base}_ASAP7_75t_SL
  } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set twin ${base}_ASAP7_75t_L
  } else {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc swap_flavour {inst} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [flavour_twin $inst]
  $inst setDoNotTouch $kept
}

# Brings a clock's mean arrival to its target by changing the flavour of
# some of the candidate cells. Each cell's effect is measured alone, the
# smallest error over subsets is chosen greedily from those effects, and the
# result is measured again. Returns the final mean.
proc trim_latency {clock target candidates {measure sink_mean}} {
  set candidates [lmap inst $candidates {expr {[flavour_twin $inst] eq "" ? [continue] : $inst}}]
  set mean [{*}$measure $clock]
  puts [format "Trim of %s: mean %.1f ps, target %.1f ps, %d candidate cells" \
          $clock $mean $target [llength $candidates]]
  if {abs($mean - $target) <= $::trim_tolerance || [llength $candidates] == 0} {
    return $mean
  }

  set effects {}
  foreach inst $candidates {
    swap_flavour $inst
    lappend effects $inst [expr {[{*}$measure $clock] - $mean}]
    swap_flavour $inst
  }

  set error  [expr {$mean - $target}]
  set chosen {}
  set effects [lsort -real -decreasing -stride 2 -index 1 $effects]
  while {1} {
    set best      ""
    set best_left [expr {abs($error)}]
    foreach {inst effect} $effects {
      if {[lsearch -exact $chosen $inst] < 0 && abs($error + $effect) < $best_left - 0.1} {
        set best      $inst
        set best_left [expr {abs($error + $effect)}]
        set best_step $effect
      }
    }
    if {$best eq ""} {
      break
    }
    lappend chosen $best
    set error [expr {$error + $best_step}]
  }
  foreach inst $chosen {
    swap_flavour $inst
    puts [format "  %-40s to %s" [$inst getName] [[$inst getMaster] getName]]
  }
  set mean [{*}$measure $clock]
  puts [format "  mean now %.1f ps, predicted %.1f ps" $mean [expr {$target + $error}]]
  return $mean
}

# Trunk and trim stages, ahead of both clocks
proc trunk_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[regexp {^clock_(trunk|trim)} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The delay stages ahead of the axi_clk gate and the buffers of the upper
# levels of its tree, which carry axi_clk alone. The gate itself keeps the
# master that the RTL names.
proc axi_cells {gate_name {levels 3}} {
  set gate  [[block] findInst $gate_name]
  set cells {}
  foreach inst [[block] getInsts] {
    if {[string match axi_clock_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_or_inverter [[$inst getMaster] getName]]} {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

# Clock buffers between a sink and the trunk, nearest first. Register gates
# are passed through, and a cell of the excluded list ends the path.
proc clock_path_cells {pin excluded} {
  set cells {}
  set iterm [[block] findITerm [get_full_name $pin]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $excluded [$inst getName]]} {
      break
    }
    if {[is_buffer_or_inverter $master]} {
      lappend cells $inst
      set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    } elseif {$master eq $::clock_gate_cell} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $cells
}

proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [dict get [clock_sinks] $clock] {
    lappend arrivals [get_property $pin arrival_max_rise] $pin
  }
  return [lsort -real -stride 2 -index 0 $arrivals]
}

# Narrows a clock's spread of sink arrivals by changing the flavour of the
# tree buffers above its earliest and latest sinks: an early sink's buffers
# go from SL to L and a late sink's from L to SL. A swap is kept only when
# the spread falls. The cells of the excluded list, which carry the mean,
# are left to trim_latency.
proc trim_spread {clock excluded_cells {rounds 60}} {
  set excluded [dict create]
  foreach inst $excluded_cells {
    dict set excluded [$inst getName] 1
  }
  set arrivals [sink_arrivals $clock]
  set spread   [expr {[lindex $arrivals end-1] - [lindex $arrivals 0]}]
  puts [format "Spread of %s: %.1f ps" $clock $spread]
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set kept 0
    foreach {end flavour} {0 SL end-1 L} {
      set pin [lindex $arrivals [expr {$end eq "0" ? 1 : "end"}]]
      foreach inst [clock_path_cells $pin $excluded] {
        set name [$inst getName]
        if {[dict exists $tried $name] || ![string match *_$flavour [[$inst getMaster] getName]]
            || [flavour_twin $inst] eq ""} {
          continue
        }
        dict set tried $name 1
        swap_flavour $inst
        set next [sink_arrivals $clock]
        set next_spread [expr {[lindex $next end-1] - [lindex $next 0]}]
        if {$next_spread < $spread - 0.2} {
          puts [format "  %-40s to %-26s spread %.1f ps" $name [[$inst getMaster] getName] $next_spread]
          set arrivals $next
          set spread   $next_spread
          set kept 1
          break
        }
        swap_flavour $inst
      }
    }
    if {!$kept} {
      break
    }
  }
  puts [format "  spread now %.1f ps" $spread]
  return $spread
}

# Skew with OCV as the clock report judges it: the latest late arrival less
# the earliest early arrival, with the session's derates. Returns the skew,
# the pin of each end, and the sinks within trim_window of each end.
set trim_window 1.0

proc ocv_skew {clock} {
  set late  {}
  set early {}
  foreach pin [dict get [clock_sinks] $clock] {
    lappend late  [get_property $pin arrival_max_rise] $pin
    lappend early [get_property $pin arrival_min_rise] $pin
  }
  set late  [lsort -real -decreasing -stride 2 -index 0 $late]
  set early [lsort -real -stride 2 -index 0 $early]
  set latest   [lindex $late 0]
  set earliest [lindex $early 0]
  set late_pins  {}
  set early_pins {}
  foreach {arrival pin} $late {
    if {$arrival < $latest - $::trim_window} {
      break
    }
    lappend late_pins $pin
  }
  foreach {arrival pin} $early {
    if {$arrival > $earliest + $::trim_window} {
      break
    }
    lappend early_pins $pin
  }
  return [list [expr {$latest - $earliest}] $early_pins $late_pins]
}

# Narrows the skew with OCV in the same way as trim_spread narrows the
# nominal spread: the buffers above the sinks of the earliest early arrival
# go from SL to L, those above the latest late arrival from L to SL, and a
# swap is kept when the skew falls, or holds with fewer sinks at its end.
# The session must hold the derates.
proc trim_ocv_skew {clock excluded_cells {rounds 200}} {
  set excluded [dict create]
  foreach inst $excluded_cells {
    dict set excluded [$inst getName] 1
  }
  lassign [ocv_skew $clock] skew early_pins late_pins
  puts [format "Skew with OCV of %s: %.1f ps" $clock $skew]
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set kept 0
    # A buffer above both ends moves both, and is left to the mean trim
    set above [dict create]
    foreach {pins side} [list $early_pins early $late_pins late] {
      foreach pin $pins {
        foreach inst [clock_path_cells $pin $excluded] {
          dict set above $side [$inst getName] $inst
        }
      }
    }
    foreach {side other flavour} {early late SL late early L} {
      set candidates {}
      dict for {name inst} [dict get $above $side] {
        if {![dict exists $above $other $name]} {
          lappend candidates $inst
        }
      }
      foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $tried $name] || ![string match *_$flavour [[$inst getMaster] getName]]
            || [flavour_twin $inst] eq ""} {
          continue
        }
        dict set tried $name 1
        swap_flavour $inst
        lassign [ocv_skew $clock] next next_early next_late
        # Where several branches share the extreme, one swap only thins them
        # out: it is kept when the skew holds and fewer sinks stand there.
        if {$flavour eq "SL"} {
          set thinner [expr {[llength $next_early] < [llength $early_pins]}]
        } else {
          set thinner [expr {[llength $next_late] < [llength $late_pins]}]
        }
        if {$next < $skew - 0.2 || ($next <= $skew + 0.05 && $thinner)} {
          puts [format "  %-40s to %-26s skew %.1f ps" $name [[$inst getMaster] getName] $next]
          lassign [list $next $next_early $next_late] skew early_pins late_pins
          set kept 1
          break
        }
        swap_flavour $inst
      }
    }
    if {!$kept} {
      break
    }
  }
  puts [format "  skew with OCV now %.1f ps" $skew]
  return $skew
}
