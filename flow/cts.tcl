# ==============================================================================
# cts.tcl : clock trunk, clock trees and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $root_dir scripts clock_report.tcl]
source [file join [file dirname [info script]] latency.tcl]
source $margin_file
set_thread_count 4

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $libs_fast {
  read_liberty -corner fast $lib
}
read_db $layout_dir/place.odb
read_constraints $func_sdc

set_parasitic_estimates
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_dont_use $dont_use_cells
run_hook power_aims

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set clock_port        clk
set core_clock        core_clk
set axi_clock         axi_clk
set core_latency      [dict get $insertion_targets $core_clock]
set axi_latency       [dict get $insertion_targets $axi_clock]
set rehang_limit      4

# A gate whose sinks arrive further than this from the free sinks of its
# clock is hung again. At 8 ps, which is about the error of the estimates
# against extraction for one branch, the gates moved back and forth from pass
# to pass and the spread of core_clk sinks rose from 28 to 53 ps.
set rehang_tolerance  15.0
set gate_reach        40.0
set hold_margin       10.0
set setup_margin      $stage_margin(cts)

# One unrepeated span from the corner to the centre gave a 130 ps edge at
# the tap; a repeater every 45 um keeps each edge near 15 ps. A block may
# space them wider, to leave the latency trim room below a slow tree.
set trunk_stage       [closure trunk_stage 45.0]

set trunk_buffer  BUFx16f_ASAP7_75t_L
set delay_stage_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach flavour {L SL} {
    lappend delay_stage_masters BUFx${size}_ASAP7_75t_$flavour
  }
}
set macro_buffer  BUFx12_ASAP7_75t_L
set tree_buffers  [closure tree_buffers [lsearch -all -inline -regexp $cts_buffers {^BUFx1[26]}]]

# Leaves of the core_clk register gates, built here rather than by the tree
# builder, whose leaves of 15 to 25 sinks on BUFx12f drew 2.3 mW (run
# release-2.0-rebuild). A leaf's edge stays under 45 ps at SS.
set leaf_sinks     40
set leaf_span      50.0
set leaf_slew      45.0
set branch_leaves  3
set leaf_masters   {}
foreach size {3 4 5 6f 8 10} {
  foreach flavour {L SL} {
    lappend leaf_masters BUFx${size}_ASAP7_75t_$flavour
  }
}
set gated_buffers  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Extra tree options of the router's own, such as a skew bound
set tree_options [setting CTS_ARGS ""]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc driven_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# New buffer between a net's driver and all of its loads; returns the buffer.
proc buffer_loads {net master location name} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [net_loads $net] \
                -location $location -buffer_name $name -net_name $name]
  lappend ::hand_buffers $buffer
  return $buffer
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Buffers placed here are kept from repair once the tree is complete.
set hand_buffers {}

# Each macro clock pin is driven by its own clock gate, a one-drive cell that
# would give the 25 fF pin an edge of 300 ps. A strong buffer at the pin takes
# that load. The macro gates stay sinks of the register tree, which balances
# them as gates. The gate that makes axi_clk drives a tree of its own.
set axi_gate_name [get_full_name [get_cells -of_objects [get_property [get_clocks $axi_clock] sources]]]
set axi_gate      [[block] findInst $axi_gate_name]
set macro_clock_pins 0
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      incr macro_clock_pins
    }
  }
}
set macro_gates    0
set register_gates {}
foreach gate [instances_of $clock_gate_cell] {
  if {$gate eq $axi_gate} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set macro_pins {}
  set flop_pins  0
  foreach iterm [$gated_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[is_register [$master getName]]} {
      incr flop_pins
    }
  }
  if {[llength $macro_pins] == 0 && $flop_pins > 0 && $flop_pins == [$gated_net getITermCount] - 1} {
    lappend register_gates $gate
    continue
  }
  if {[llength $macro_pins] != 1 || [$gated_net getITermCount] != 2} {
    utl::error FLW 60 "Clock gate [$gate getName] drives neither one macro pin, nor registers alone, nor axi_clk."
  }
  set iterm  [lindex $macro_pins 0]
  set pin    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins $pin \
                -location [pin_location $iterm] -buffer_name macro_clock -net_name macro_clock]
  lappend hand_buffers $buffer
  incr macro_gates
}
if {$macro_gates != $macro_clock_pins} {
  utl::error FLW 61 "$macro_clock_pins macro clock pins, but $macro_gates macro clock gates."
}
set axi_gate_pin  [get_pins "[$axi_gate getName]/CLK"]
set axi_root_net  [[$axi_gate findITerm GCLK] getNet]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The clock enters at the south-west corner. The trunk runs from there to the
# centre of the clock sinks in repeated stages on M6 and M7, and the tree
# grows from its last buffer.
set sink_x 0.0
set sink_y 0.0
set sink_count 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $master] || $master eq $clock_gate_cell} {
    set box [$inst getBBox]
    set sink_x [expr {$sink_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sink_y [expr {$sink_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr sink_count
  }
}
set centre [list [expr {$sink_x / $sink_count}] [expr {$sink_y / $sink_count}]]

set clock_bterm [[block] findBTerm $clock_port]
set pin_box     [$clock_bterm getBBox]
set core_box    [[block] getCoreArea]
set entry       [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                      [expr {[microns [$core_box yMin]] + 1.0}]]

lassign $entry entry_x entry_y
lassign $centre centre_x centre_y
set trunk_length [expr {abs($centre_x - $entry_x) + abs($centre_y - $entry_y)}]
set stages       [expr {max(1, int(ceil($trunk_length / $trunk_stage)))}]

set trunk_net [get_nets -of_objects [get_ports $clock_port]]
set trunk_buffers {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set location [list [expr {$entry_x + $fraction * ($centre_x - $entry_x)}] \
                     [expr {$entry_y + $fraction * ($centre_y - $entry_y)}]]
  set buffer    [buffer_loads $trunk_net $trunk_buffer $location clock_trunk]
  set trunk_net [driven_net $buffer]
  lappend trunk_buffers $buffer
}
set tap_buffer [lindex $trunk_buffers end]

puts "Clock trunk"
puts [format "  sinks              %8d"        $sink_count]
puts [format "  entry              %8.1f %8.1f um" {*}$entry]
puts [format "  centre of sinks    %8.1f %8.1f um" {*}$centre]
puts [format "  length             %8.1f um in %d stages" $trunk_length $stages]

detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each register gate gets a branch of its own first, and is then a sink of
# the tree of its clock. The axi_clk tree is built on its own; its gate is
# hung on the register tree below.

# Sinks as {pin x y}, cut in two across their longer side until each part
# fits one leaf
proc sink_clusters {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::leaf_sinks && $width + $height <= $::leaf_span} {
    return [list $sinks]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
                 [sink_clusters [lrange $sorted $half end]]]
}

proc centre_of {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point end-1}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point end}]] / $count}]]
}

# core_clk gates: a leaf buffer for each cluster, sized by its sinks, and one
# branch buffer ahead of three leaves or more. The axi_clk gates, whose
# spread may be only 10 ps (section 14.3 of the plan), keep the builder's
# branches, on smaller buffers than the trunk's.
set gated_nets  {}
set leaf_count  0
set branch_count 0
foreach gate $register_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[lmap c [get_property [get_pins "[$gate getName]/CLK"] clocks] {get_full_name $c}] ne $core_clock} {
    lappend gated_nets [$net getName]
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend sinks [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] {*}[pin_location $iterm]]
    }
  }
  set leaves {}
  foreach cluster [sink_clusters $sinks] {
    set count  [llength $cluster]
    set master [expr {$count <= 12 ? "BUFx4_ASAP7_75t_L" : ($count <= 24 ? "BUFx6f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L")}]
    set centre [centre_of $cluster]
    set buffer [insert_buffer -buffer_cell $master -load_pins [lmap sink $cluster {lindex $sink 0}] \
                  -location $centre -buffer_name clock_leaf -net_name clock_leaf]
    lappend hand_buffers $buffer
    lappend leaves [list [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"] {*}$centre]
    incr leaf_count
  }
  if {[llength $leaves] >= $branch_leaves} {
    set master [expr {[llength $leaves] <= 3 ? "BUFx6f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set buffer [insert_buffer -buffer_cell $master -load_pins [lmap leaf $leaves {lindex $leaf 0}] \
                  -location [centre_of $leaves] -buffer_name clock_branch -net_name clock_branch]
    lappend hand_buffers $buffer
    incr branch_count
  }
}
detailed_placement
puts "core_clk register gates: $leaf_count leaf buffers, $branch_count branch buffers"
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $gated_buffers {*}$tree_options
}
clock_tree_synthesis -clk_nets [list [$axi_root_net getName]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers {*}$tree_options
clock_tree_synthesis -clk_nets [list [get_full_name $trunk_net]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers {*}$tree_options
detailed_placement

set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register gates
# ------------------------------------------------------------------------------

# Flop clock pins behind a register gate, through the buffers of its branch
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} {
          lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[is_buffer_or_inverter $master]} {
          lappend ::gated_buffers [$inst getName]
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
  return $sinks
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Tree buffer outputs of a clock that a gate may hang on: not the trunk, the
# hand-placed stages or a branch behind another gate.
proc hang_candidates {clock} {
  set candidates {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $::tree_buffers [[$inst getMaster] getName]] < 0
        || [regexp {^(clock_trunk|clock_trim|clock_gate_delay|macro_clock|axi_clock_delay)} $name]
        || [dict exists $::gated_buffer_names $name]} {
      continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {$clock ni [lmap c [get_property $output clocks] {get_full_name $c}]} {
      continue
    }
    lassign [pin_location [[block] findITerm [get_full_name $output]]] x y
    lappend candidates [list $output $x $y [get_property $output arrival_max_rise]]
  }
  return $candidates
}

# Each gate's flops arrive later than the free sinks of its clock by the
# gate and its branch. The gate is hung on the tree buffer near it whose
# output arrives that much earlier than its clock pin does now.
proc rehang_register_gates {gates clock} {
  set ::gated_buffers {}
  set gated [dict create]
  foreach gate $gates {
    set sinks [gated_sinks $gate]
    dict set gated $gate $sinks
  }
  set ::gated_buffer_names [dict create]
  foreach name $::gated_buffers {
    dict set ::gated_buffer_names $name 1
  }
  set behind [dict create]
  foreach sinks [dict values $gated] {
    foreach pin $sinks {
      dict set behind [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [dict get [clock_sinks] $clock] {
    if {![dict exists $behind [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set free_mean  [mean_arrival $free]
  set candidates [hang_candidates $clock]

  set moved 0
  set worst 0.0
  foreach gate $gates {
    set late [expr {[mean_arrival [dict get $gated $gate]] - $free_mean}]
    if {abs($late) <= $::rehang_tolerance} {
      set worst [expr {max($worst, abs($late))}]
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_pin   [get_pins "[$gate getName]/CLK"]
    set needed      [expr {[get_property $clock_pin arrival_max_rise] - $late}]
    lassign [pin_location $clock_iterm] gate_x gate_y
    set best ""
    for {set reach $::gate_reach} {$reach <= 4 * $::gate_reach} {set reach [expr {2 * $reach}]} {
      set best_error [expr {abs($late)}]
      foreach candidate $candidates {
        lassign $candidate output x y arrival
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach && abs($arrival - $needed) < $best_error} {
          set best       $output
          set best_error [expr {abs($arrival - $needed)}]
        }
      }
      if {$best ne "" && $best_error <= $::rehang_tolerance} {
        break
      }
    }
    if {$best eq ""} {
      set worst [expr {max($worst, abs($late))}]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [[block] findNet [get_full_name [get_nets -of_objects $best]]]
    set worst [expr {max($worst, $best_error)}]
    incr moved
  }
  estimate_parasitics -placement
  puts [format "%s register gates: %d of %d hung again, free sinks at %.1f ps, worst expected offset %.1f ps" \
          $clock $moved [llength $gates] $free_mean $worst]
  return $moved
}

# Register gates by the clock at their clock pin
proc gates_of_clock {gates clock} {
  set found {}
  foreach gate $gates {
    set clocks [get_property [get_pins "[$gate getName]/CLK"] clocks]
    if {$clock in [lmap c $clocks {get_full_name $c}]} {
      lappend found $gate
    }
  }
  return $found
}

unset_timing_derate
set gated_buffer_names [dict create]
set core_register_gates [gates_of_clock $register_gates $core_clock]
set axi_register_gates  [gates_of_clock $register_gates $axi_clock]
if {[llength $core_register_gates] + [llength $axi_register_gates] != [llength $register_gates]} {
  utl::error FLW 63 "[llength $register_gates] register gates, but only\
    [expr {[llength $core_register_gates] + [llength $axi_register_gates]}] on core_clk or axi_clk."
}
for {set pass 0} {$pass < $rehang_limit && [llength $core_register_gates] > 0} {incr pass} {
  if {[rehang_register_gates $core_register_gates $core_clock] == 0} {
    break
  }
}

# The hang leaves a gate up to the tolerance early, and the flavour trims on
# the routed block can't slow a branch that holds L cells alone. Where the
# block's settings give an offset, a gate earlier than that gets a delay
# stage at its clock pin, of the master that brings its sinks nearest the
# free sinks.
proc delay_early_gates {gates clock early} {
  set ::gated_buffers {}
  set gated [dict create]
  set behind [dict create]
  foreach gate $gates {
    set sinks [gated_sinks $gate]
    dict set gated $gate $sinks
    foreach pin $sinks {
      dict set behind [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [dict get [clock_sinks] $clock] {
    if {![dict exists $behind [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set target  [mean_arrival $free]
  set masters [lmap name $::delay_stage_masters {[ord::get_db] findMaster $name}]
  set delayed 0
  set worst   0.0
  foreach gate $gates {
    set sinks [dict get $gated $gate]
    set late  [expr {[mean_arrival $sinks] - $target}]
    if {$late >= -$early} {
      continue
    }
    set buffer [insert_buffer -buffer_cell [lindex $::delay_stage_masters 0] \
                  -load_pins [get_pins "[$gate getName]/CLK"] -location [pin_location [$gate findITerm CLK]] \
                  -buffer_name clock_gate_delay -net_name clock_gate_delay]
    set best     [$buffer getMaster]
    set best_gap [expr {abs([mean_arrival $sinks] - $target)}]
    foreach master $masters {
      $buffer swapMaster $master
      set gap [expr {abs([mean_arrival $sinks] - $target)}]
      if {$gap < $best_gap - 0.2} {
        set best     $master
        set best_gap $gap
      }
    }
    $buffer swapMaster $best
    lappend ::hand_buffers $buffer
    set worst [expr {max($worst, $best_gap)}]
    incr delayed
  }
  estimate_parasitics -placement
  puts [format "%s register gates: %d early by more than %.1f ps given a delay stage, worst offset after %.1f ps" \
          $clock $delayed $early $worst]
}

set early_gate_offset [closure early_gate_offset ""]
if {$early_gate_offset ne ""} {
  delay_early_gates $core_register_gates $core_clock $early_gate_offset
}

# Each leaf takes the size and flavour that bring its sinks nearest the
# free sinks of its clock, within the leaf edge. The hang of the gates
# leaves each gate up to the tolerance off, and its leaves differ in load.
proc balance_leaves {clock} {
  set behind [dict create]
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match clock_leaf* [$inst getName]]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend pins $pin
        dict set behind [get_full_name $pin] 1
      }
    }
    if {$clock in [lmap c [get_property [lindex $pins 0] clocks] {get_full_name $c}]} {
      lappend leaves [list $inst $pins]
    }
  }
  set free {}
  foreach pin [dict get [clock_sinks] $clock] {
    if {![dict exists $behind [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set target  [mean_arrival $free]
  set masters [lmap name $::leaf_masters {[ord::get_db] findMaster $name}]
  set worst_before 0.0
  set worst_after  0.0
  set worst_slew   0.0
  foreach leaf $leaves {
    lassign $leaf inst pins
    set best     [$inst getMaster]
    set best_gap [expr {abs([mean_arrival $pins] - $target)}]
    set worst_before [expr {max($worst_before, $best_gap)}]

    foreach master $masters {
      $inst swapMaster $master
      set gap  [expr {abs([mean_arrival $pins] - $target)}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
      if {$gap < $best_gap - 0.2 && $slew <= $::leaf_slew} {
        set best     $master
        set best_gap $gap
      }
    }
    $inst swapMaster $best
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    set worst_slew  [expr {max($worst_slew, $slew)}]
    set worst_after [expr {max($worst_after, abs([mean_arrival $pins] - $target))}]
  }
  puts [format "%s leaves: %d balanced to the free sinks at %.1f ps, largest offset %.1f ps before, %.1f ps after, slowest edge %.1f ps" \
          $clock [llength $leaves] $target $worst_before $worst_after $worst_slew]
}

balance_leaves $core_clock
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# Mean arrival that extraction is expected to give, without derates, by the
# block's trunk ratio and branch biases. The last stage ahead of the tree is
# the first trim stage, once there is one.
proc expected_mean {clock} {
  set tap_output [get_pins -of_objects [get_cells [$::root_stage getName]] -filter "direction == output"]
  set mean [expr {[sink_mean $clock] - (1.0 - $::trunk_ratio) * [get_property $tap_output arrival_max_rise]}]
  if {$clock eq $::axi_clock} {
    set mean [expr {$mean - $::axi_branch_bias}]
  } else {
    set mean [expr {$mean - $::core_branch_bias}]
  }
  return $mean
}

# Stages beside the tap buffer bring the core tree up to its insertion delay,
# one stage past it, and a flavour trim of the trunk takes back the excess.
# axi_clk follows, since it hangs on the same tree.
unset_timing_derate
set root_stage  $tap_buffer
set trim_stages 0
while {[expected_mean $core_clock] < $core_latency} {
  set box    [$tap_buffer getBBox]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [driven_net $tap_buffer] \
                -location [list [microns [$box xMin]] [microns [$box yMax]]] \
                -buffer_name clock_trim -net_name clock_trim]
  lappend hand_buffers $buffer
  if {$trim_stages == 0} {
    set root_stage $buffer
  }
  incr trim_stages
  estimate_parasitics -placement
}
trim_latency $core_clock $core_latency [trunk_cells] expected_mean

# ------------------------------------------------------------------------------
# axi_clk gate
# ------------------------------------------------------------------------------

# The gate is hung on the register tree where its clock input arrives the
# axi_clk branch's own delay ahead of the offset between the two targets.
# Hung at a long net, the gate sees a slower edge and the branch grows, so a
# late result is hung again earlier. Buffers in front of it take up the rest.
lassign [pin_location [$axi_gate findITerm CLK]] gate_x gate_y
set die_box  [[block] getDieArea]
set die_span [microns [expr {[$die_box dx] + [$die_box dy]}]]

proc hang_point {needed gate_x gate_y} {
  set best_pin     ""
  set best_arrival -1.0
  for {set reach $::gate_reach} {$best_pin eq "" && $reach < 2 * $::die_span} {set reach [expr {2 * $reach}]} {
    foreach inst [[block] getInsts] {
      if {[lsearch -exact $::tree_buffers [[$inst getMaster] getName]] < 0
          || [dict exists $::gated_buffer_names [$inst getName]]
          || [string match clock_gate_delay* [$inst getName]]} {
        continue
      }
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      if {[lsearch -exact [lmap c [get_property $output clocks] {get_full_name $c}] $::core_clock] < 0} {
        continue
      }
      set location [pin_location [[block] findITerm [get_full_name $output]]]
      if {abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y) > $reach} {
        continue
      }
      set arrival [get_property $output arrival_max_rise]
      if {$arrival <= $needed && $arrival > $best_arrival} {
        set best_arrival $arrival
        set best_pin     $output
      }
    }
  }
  if {$best_pin eq ""} {
    utl::error FLW 62 "No register tree buffer arrives before [format %.1f $needed] ps for the axi_clk gate."
  }
  return [list $best_pin $best_arrival]
}

set gate_iterm [$axi_gate findITerm CLK]
set offset     [expr {$axi_latency - $core_latency}]
set gate_now   [get_property $axi_gate_pin arrival_max_rise]
set needed     [expr {$gate_now - ([expected_mean $axi_clock] - [expected_mean $core_clock]) + $offset}]
for {set hang 1} {1} {incr hang} {
  lassign [hang_point $needed $gate_x $gate_y] hang_pin hang_arrival
  $gate_iterm disconnect
  $gate_iterm connect [[block] findNet [get_full_name [get_nets -of_objects $hang_pin]]]
  estimate_parasitics -placement
  set late [expr {[expected_mean $axi_clock] - [expected_mean $core_clock] - $offset}]
  puts [format "axi_clk gate hung at %s (%.1f ps), %.1f ps late" [get_full_name $hang_pin] $hang_arrival $late]
  if {$late <= 0.0 || $hang >= $rehang_limit} {
    break
  }
  set needed [expr {$hang_arrival - $late}]
}

# Delay stages one past the target; the flavour trim takes back the excess.
set delay_stages 0
while {[expected_mean $axi_clock] < $axi_latency} {
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins $axi_gate_pin \
                -location [list $gate_x $gate_y] -buffer_name axi_clock_delay -net_name axi_clock_delay]
  lappend hand_buffers $buffer
  incr delay_stages
  estimate_parasitics -placement
}
puts "axi_clk gate: $delay_stages delay stages"

# A whole stage overshoots by up to its own delay, more than the flavour
# trim can take back, so the last stage takes the buffer size that brings
# the expected mean nearest the target without falling short of it.
if {$delay_stages > 0} {
  set last_stage  [lindex $hand_buffers end]
  set best_master [$last_stage getMaster]
  set best_over   [expr {[expected_mean $axi_clock] - $axi_latency}]
  foreach master_name $delay_stage_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    $last_stage swapMaster $master
    set over [expr {[expected_mean $axi_clock] - $axi_latency}]
    if {$over >= 0.0 && $over < $best_over} {
      set best_master $master
      set best_over   $over
    }
  }
  $last_stage swapMaster $best_master
  detailed_placement
  estimate_parasitics -placement
  puts [format "axi_clk gate: last delay stage %s, %.1f ps over the target" [$best_master getName] \
          [expr {[expected_mean $axi_clock] - $axi_latency}]]
}

for {set pass 0} {$pass < $rehang_limit && [llength $axi_register_gates] > 0} {incr pass} {
  if {[rehang_register_gates $axi_register_gates $axi_clock] == 0} {
    break
  }
}

trim_latency $axi_clock $axi_latency [axi_cells $axi_gate_name] expected_mean

foreach buffer $hand_buffers {
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement

puts "Clock latency at the slow corner, without derates, as extraction is expected to give"
puts [format "  %-10s %8.1f ps, target %6.1f ps" $core_clock [expected_mean $core_clock] $core_latency]
puts [format "  %-10s %8.1f ps, target %6.1f ps" $axi_clock  [expected_mean $axi_clock]  $axi_latency]
puts "  trim stages $trim_stages"
read_constraints $func_sdc

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

puts "Timing after the tree, before repair"
puts [timing_summary]
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin

# Slack beyond the stage's margin goes to power: smaller and slower cells on
# the paths that have it. Done here rather than at global route, where it
# took the slack that this stage's margin must cover (run B1).
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# The shift stage repairs hold in scan shift on this database and saves the
# stage's own.
save_stage cts_func

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "Timing after repair, placement estimates, both corners"
puts [timing_summary]
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_utilization
