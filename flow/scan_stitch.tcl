# ==============================================================================
# scan_stitch.tcl : scan chains and scan enable tree by location
# ==============================================================================

# Sourced by place.tcl after global placement, on the open design.

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by_coordinate {insts index} {
  set keyed [lmap inst $insts {list [lindex [centre_of $inst] $index] $inst}]
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net  [odb::dbNet_create [block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "Cell $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# The scan outputs are tied low in the netlist. The port leaves its net, and
# the net goes with its drivers once nothing else reads it.
proc detach_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        odb::dbNet_destroy $input_net
        odb::dbInst_destroy $tie
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# The flops are cut into four columns by x and each column into four groups by
# y, with chain lengths that differ by one at most. A chain runs up the west
# half of its group and down the east half, row band by row band, so that it
# starts and ends near the south edge, where its ports are.
set scan_flops {}
foreach inst [[block] getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chain_count} {
  utl::error FLW 41 "Only $flop_count scan flops for $scan_chain_count chains."
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
}

set columns      4
set per_column   [expr {$scan_chain_count / $columns}]
set band_height  [dbu 2.16]
set by_x         [sort_by_coordinate $scan_flops 0]
set groups       {}
set start        0
for {set column 0} {$column < $columns} {incr column} {
  set column_lengths [lrange $lengths [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  set size         [tcl::mathop::+ {*}$column_lengths]
  set column_flops [sort_by_coordinate [lrange $by_x $start [expr {$start + $size - 1}]] 1]
  set start        [expr {$start + $size}]
  set offset       0
  foreach length $column_lengths {
    lappend groups [lrange $column_flops $offset [expr {$offset + $length - 1}]]
    set offset [expr {$offset + $length}]
  }
}

proc serpentine {insts band_height upward} {
  set bands [dict create]
  foreach inst $insts {
    lassign [centre_of $inst] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $inst]
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set band [lsort -real -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    foreach pair $band {
      lappend order [lindex $pair 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The flops behind one register clock gate follow each other in a chain,
# in the order in which the serpentine first meets them, so that a shift
# path crosses from one gate's branch to another only once per group. Chains
# in plain location order crossed branches at most flops, and some 4,300 hold
# buffers went onto their scan inputs.
proc by_clock_net {order} {
  set groups [dict create]
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  return [concat {*}[dict values $groups]]
}

set first_stages [lmap inst [synchronizer_first_stages] {$inst getName}]
set chains {}
foreach group $groups {
  set by_x   [sort_by_coordinate $group 0]
  set middle [expr {[llength $by_x] / 2}]
  set chain  [by_clock_net [concat \
    [serpentine [lrange $by_x 0 [expr {$middle - 1}]] $band_height 1] \
    [serpentine [lrange $by_x $middle end] $band_height 0]]]

  # No chain ends on a synchronizer's first stage.
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [lsearch -exact $first_stages [[lindex $chain $last] getName]] >= 0} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 42 "A chain holds only synchronizer flops."
  }
  set tail  [lindex $chain $last]
  set chain [concat [lreplace $chain $last $last] [list $tail]]
  lappend chains $chain
}

# A synchronizer's first stage shifts straight into its own second stage, so
# that its output feeds that one flop and nothing else in every mode.
proc second_stage_of {first} {
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_or_inverter [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
    }
  }
  utl::error FLW 44 "No second stage behind synchronizer [$first getName]."
}

foreach first_name $first_stages {
  set first  [[block] findInst $first_name]
  set second [second_stage_of $first]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $second]
    expr {$position < 0 ? $chain : [lreplace $chain $position $position]}
  }]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $first]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $second]}
  }]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Chain k takes scan_in[k] and scan_out[k]; the pairs are taken from west to
# east by the position of the scan input.
set keyed {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_input  [[block] findBTerm "$scan_in_port\[$index\]"]
  set scan_output [[block] findBTerm "$scan_out_port\[$index\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    utl::error FLW 43 "Scan ports of chain $index are missing."
  }
  set box [$scan_input getBBox]
  lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $scan_input $scan_output]
}
set keyed        [lsort -real -index 0 $keyed]
set scan_inputs  [lmap entry $keyed {lindex $entry 1}]
set scan_outputs [lmap entry $keyed {lindex $entry 2}]

# Chains go to the ports in the order of their groups from west to east.
set keyed  [lmap chain $chains {list [lindex [centroid $chain] 0] $chain}]
set chains [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Every SDFH flop shifts its inverted SI to QN, so the bits alternate in
# polarity along a chain. A chain of odd length ends on an inverter, so every
# chain passes its scan input unchanged to its scan output.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# Scan chains written by flow/scan_stitch.tcl: chain, position, register, polarity"
set inverters 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain       [lindex $chains $index]
  set scan_input  [lindex $scan_inputs $index]
  set scan_output [lindex $scan_outputs $index]

  set input_net [$scan_input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create [block] [$scan_input getName]]
    $scan_input connect $input_net
  }
  set previous $input_net
  set position 0
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [net_of [$flop findITerm QN]]
    set polarity [expr {$position % 2 ? "inverted" : "direct"}]
    puts $chain_file [format "%2d %5d %-60s %s" $index $position [$flop getName] $polarity]
    incr position
  }

  detach_output_port $scan_output
  set last [lindex $chain end]
  if {[llength $chain] % 2} {
    set flavour    [lindex [split [[$last getMaster] getName] _] end]
    set inverter   [new_cell INVx2_ASAP7_75t_$flavour scan_out_inverter_$index [centre_of $last]]
    set output_net [odb::dbNet_create [block] scan_out_chain_$index]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $output_net
    $scan_output connect $output_net
    incr inverters
  } else {
    $scan_output connect $previous
  }
  puts [format "  chain %2d  %-12s %-13s %5d flops  ends on %s" $index [$scan_input getName] \
         [$scan_output getName] [llength $chain] [$last getName]]
}
close $chain_file

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Leaf buffers drive runs of consecutive flops of a chain, a buffer per chain
# drives the leaves, and the port drives the chain buffers.
set leaf_size      24
set leaf_buffer    BUFx2_ASAP7_75t_L
set chain_buffer   BUFx4_ASAP7_75t_L
set scan_enable    [[[block] findBTerm $scan_enable_port] getNet]
set buffer_count   0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain     [lindex $chains $index]
  set chain_net [odb::dbNet_create [block] scan_enable_chain_$index]
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
    set leaf_flops [lrange $chain $first [expr {$first + $leaf_size - 1}]]
    set leaf_net   [odb::dbNet_create [block] scan_enable_${index}_$first]
    set leaf       [new_cell $leaf_buffer scan_enable_buffer_${index}_$first [centroid $leaf_flops]]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $leaf_flops {
      set enable [$flop findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
    }
    incr buffer_count
  }
  set driver [new_cell $chain_buffer scan_enable_buffer_$index [centroid $chain]]
  [$driver findITerm A] connect $scan_enable
  [$driver findITerm Y] connect $chain_net
  incr buffer_count
}
puts "  scan enable: $buffer_count buffers, $inverters chain-end inverters"
