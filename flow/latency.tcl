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
