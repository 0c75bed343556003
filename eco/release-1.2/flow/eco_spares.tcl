# ==============================================================================
# eco_spares.tcl : metal-only patch of the routed block on spare cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set base_dir   [setting BASE_LAYOUT_DIR $root_dir/build/layout]
set patch_file [setting ECO_PATCH       $root_dir/eco/patch.tcl]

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
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7

# ------------------------------------------------------------------------------
# Procedures of the patch description
# ------------------------------------------------------------------------------

# Spare masters by the patch's gate types, with their output pin
array set spare_master {
  nand2 {NAND2xp5_ASAP7_75t_L Y}
  nor2  {NOR2xp67_ASAP7_75t_L Y}
  inv   {INVx2_ASAP7_75t_L Y}
  buf   {BUFx2_ASAP7_75t_L Y}
  aoi22 {AOI22xp5_ASAP7_75t_L Y}
  oai22 {OAI22xp5_ASAP7_75t_L Y}
  ao22  {AO22x1_ASAP7_75t_L Y}
  sdfh  {SDFHx1_ASAP7_75t_L QN}
}

set gates     {}
set touched   [dict create]
set used      [dict create]
set new_nets  [dict create]
set rewired   [dict create]
set registers [dict create]

# The patch names nets of one base netlist, whose sha256 it gives.
proc eco_base {sha256} {
  set channel [open "|sha256sum $::base_dir/final.v"]
  set found [lindex [read $channel] 0]
  close $channel
  if {$found ne $sha256} {
    utl::error FLW 134 "The base netlist's sha256 is $found; the patch was written for $sha256."
  }
  puts "ECO base netlist sha256 $found"
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 120 "The patch names net $name, which the base database lacks."
  }
  return $net
}

proc find_pin {path} {
  set slash [string last / $path]
  set inst  [[block] findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 121 "The patch names pin $path, whose cell the base database lacks."
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 122 "The patch names pin $path, which its cell lacks."
  }
  return $iterm
}

# A signal is an existing net, a gate's output (=gate) or the net now on a
# pin (@cell/pin).
proc signal_net {signal} {
  if {[string index $signal 0] eq "="} {
    set name [string range $signal 1 end]
    if {![dict exists $::new_nets $name]} {
      set net [odb::dbNet_create [block] eco_$name]
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  if {[string index $signal 0] eq "@"} {
    set net [[find_pin [string range $signal 1 end]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 123 "Pin [string range $signal 1 end] is unconnected."
    }
    return $net
  }
  return [find_net $signal]
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of the cell that drives a net, if it has one yet
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && ![dict exists $::used [$inst getName]]} {
        return ""
      }
      return [centre $inst]
    }
  }
  return ""
}

# The free spare of a master nearest to a point
proc nearest_spare {master_name point} {
  lassign $point x y
  set best     NULL
  set distance 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $::used $name]
        || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    lassign [centre $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best     $inst
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 124 "No spare $master_name is left."
  }
  return $best
}

# One gate: a spare of the type, taken nearest to a named cell or else to
# the drivers of its inputs, its tied inputs released onto the signals and
# its output on a new net
proc eco_gate {name type connections args} {
  lassign $::spare_master($type) master_name output_pin
  set clock    ""
  set near     ""
  set register ""
  foreach {option value} $args {
    switch -- $option {
      -clock  { set clock $value }
      -near   { set near $value }
      -register { set register $value }
      default { utl::error FLW 131 "Gate $name has an unknown option $option." }
    }
  }
  set points {}
  if {$near ne ""} {
    set anchor [[block] findInst $near]
    if {$anchor eq "NULL"} {
      utl::error FLW 132 "Gate $name is to go near $near, which the base database lacks."
    }
    lappend points [centre $anchor]
  } else {
    dict for {pin signal} $connections {
      set driver [driver_point [signal_net $signal]]
      if {$driver ne ""} {
        lappend points $driver
      }
    }
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  if {$count == 0} {
    utl::error FLW 129 "Gate $name joins no placed cell yet; list it after the gates that feed it."
  }
  set spare [nearest_spare $master_name [list [expr {$sx / $count}] [expr {$sy / $count}]]]
  dict set ::used [$spare getName] $name

  # Spares and their tie nets are kept from repair by dont_touch, which
  # also bars these edits; the spare keeps it once wired.
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  dict for {pin signal} $connections {
    set iterm [$spare findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [signal_net $signal]
    $iterm connect $net
    touch $net
  }
  set output [$spare findITerm $output_pin]
  touch [$output getNet]
  $output disconnect
  set net [signal_net =$name]
  $output connect $net
  touch $net
  if {$clock ne ""} {
    set clock_pin [$spare findITerm CLK]
    touch [$clock_pin getNet]
    $clock_pin disconnect
    set net [signal_net $clock]
    $clock_pin connect $net
    touch $net
  }
  $spare setDoNotTouch 1
  if {$register ne ""} {
    dict set ::registers [$spare getName] $register
  }
  lassign [centre $spare] x y
  lappend ::gates [list $name $type [$spare getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $spare
}

# A pin of an existing cell moved onto another signal
proc eco_connect {path signal} {
  set iterm [find_pin $path]
  dict set ::rewired [[$iterm getInst] getName] 1
  touch [$iterm getNet]
  $iterm disconnect
  set net [signal_net $signal]
  $iterm connect $net
  touch $net
}

# Scan chains as the database now holds them, traced from each scan input
# through buffers and inverters
proc next_scan_flop {net inversions_name} {
  upvar $inversions_name inversions
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net flips
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin    [[$iterm getMTerm] getName]
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          lappend found [list $inst $flips]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] \
                          [expr {$flips + [string match INV* $master]}]]
        }
      }
    }
    set front $next
  }
  if {[llength $found] > 1} {
    utl::error FLW 130 "Scan net [$net getName] reaches [llength $found] scan inputs."
  }
  if {[llength $found] == 0} {
    return NULL
  }
  lassign [lindex $found 0] inst flips
  incr inversions $flips
  return $inst
}

# Loads of a net: input pins and output ports
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# Nets and loads from a scan output to the next scan input (or the scan
# output port) through buffers and hold buffers. A scan input on the net
# itself is the chain's own; one reached through a buffer counts only when
# the net has none.
proc scan_path {net} {
  set direct {}
  set through {}
  foreach load [loads_of $net] {
    if {[catch {$load getInst} inst]} {
      lappend direct [list [list $net $load]]
      continue
    }
    set pin    [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend direct [list [list $net $load]]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      set rest [scan_path [[$inst findITerm Y] getNet]]
      if {[llength $rest]} {
        lappend through [concat [list [list $net $load]] $rest]
      }
    }
  }
  set found [expr {[llength $direct] ? $direct : $through}]
  if {[llength $found] > 1} {
    utl::error FLW 133 "Scan net [$net getName] leads to [llength $found] scan inputs."
  }
  return [lindex $found 0]
}

# A new flop into a scan chain, after the chain flop nearest to it on the
# same clock net, with that flop's scan enable
proc eco_scan {name} {
  set spare [[block] findInst [lindex [lsearch -inline -index 0 $::gates $name] 2]]
  set clock [[$spare findITerm CLK] getNet]
  set best NULL
  set distance 0
  lassign [centre $spare] x y
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $spare || [string match spare_* [$inst getName]]} {
      continue
    }
    set shift_in [$inst findITerm SI]
    if {$shift_in eq "NULL" || [$shift_in getNet] eq "NULL"} {
      continue
    }
    lassign [centre $inst] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 125 "No scan flop shares the clock net [$clock getName] of $name."
  }

  # The path from the flop's scan output to the next scan input, as the
  # load taken on each net. The new flop takes over the path from the first
  # net past which every net has that one load, so that no buffer whose
  # other loads are functional moves with it.
  set scan_out [[$best findITerm QN] getNet]
  set path [scan_path $scan_out]
  if {[llength $path] == 0} {
    utl::error FLW 126 "No scan input follows [$best getName]."
  }
  set cut [expr {[llength $path] - 1}]
  while {$cut > 0 && [llength [loads_of [lindex $path $cut 0]]] == 1} {
    incr cut -1
  }
  lassign [lindex $path $cut] from_net next

  $spare setDoNotTouch 0
  foreach {pin net} [list SI $scan_out SE [[$best findITerm SE] getNet]] {
    set iterm [$spare findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  set own_out [[$spare findITerm QN] getNet]
  touch $from_net
  if {![catch {$next getInst} next_cell]} {
    dict set ::rewired [$next_cell getName] 1
  }
  $next disconnect
  $next connect $own_out
  touch $own_out
  $spare setDoNotTouch 1
  puts [format "  scan  %-14s after %s" $name [$best getName]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set cells_before [llength [[block] getInsts]]
set placement_before [dict create]
foreach inst [[block] getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
puts "ECO patch [file tail $patch_file]"
source $patch_file

puts [format "ECO: %d spare cells used, %d nets touched" [dict size $used] [dict size $touched]]
foreach gate $gates {
  puts [format "  gate  %-14s %-6s %-22s at %8.3f %8.3f" {*}$gate]
}

# No cell added, removed, moved or resized
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]
      || [dict get $placement_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [[block] getInsts]] != $cells_before} {
  utl::error FLW 127 "The patch changed $changed cells; an ECO on spares changes wiring only."
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_thread_count [setting ROUTER_THREADS 8]
detailed_route \
  -output_drc           $layout_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

drt::check_drc -output_file $layout_dir/eco_check.rpt
set channel [open $layout_dir/eco_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {L SL} {
    regsub {_[A-Z]+$} $cell "_$flavour" twin
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fill_masters $twin
    }
  }
}
save_stage final
write_verilog -remove_cells [concat [lsort -unique $fill_masters] [list $tap_cell]] $layout_dir/final.v
write_sdc -no_timestamp $layout_dir/final.sdc

set channel [open $layout_dir/used_spares.txt w]
puts $channel "# Spare cells that the ECO uses, written by flow/eco_spares.tcl: cell, master, gate, x, y (um)"
foreach gate $gates {
  lassign $gate name type spare x y
  puts $channel [format "%-24s %-22s %-14s %8.3f %8.3f" $spare [lindex $spare_master($type) 0] $name $x $y]
}
close $channel


set channel [open $layout_dir/scan_chains.txt w]
puts $channel "# Scan chains written by flow/eco_spares.tcl: chain, position, register, polarity"
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[[block] findBTerm "$scan_in_port\[$index\]"] getNet]
  set inversions 0
  set position   0
  while {[set flop [next_scan_flop $net inversions]] ne "NULL"} {
    puts $channel [format "%2d %5d %-60s %s" $index $position [$flop getName] \
                     [expr {$inversions % 2 ? "inverted" : "direct"}]]
    incr inversions
    incr position
    set net [[$flop findITerm QN] getNet]
  }
  puts [format "  chain %2d  %5d flops" $index $position]
}
close $channel

set channel [open $layout_dir/rewired_cells.txt w]
puts $channel "# Cells of the base whose pins the ECO moves, written by flow/eco_spares.tcl"
foreach name [lsort [dict keys $rewired]] {
  puts $channel $name
}
close $channel

# Registers of the patched RTL that spare flops now hold, by the names that
# its synthesis gives them, for the equivalence run
set channel [open $layout_dir/registers.txt w]
puts $channel "# Spare flops and the registers that they hold, written by flow/eco_spares.tcl"
dict for {spare register} $registers {
  puts $channel [format "%-24s %s" $spare $register]
}
close $channel

set channel [open $layout_dir/touched_nets.txt w]
puts $channel "# Nets whose pins the ECO changed, written by flow/eco_spares.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

set_thread_count 4
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}
puts "After the ECO, extraction, both corners"
puts [timing_summary]
puts "Rule check: $violations violations, $antenna_nets antenna nets"
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 128 "The ECO route left $violations violations and $antenna_nets antenna nets."
}
