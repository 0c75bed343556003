# ==============================================================================
# spares.tcl : spare gates and flops on a grid over the core
# ==============================================================================

# Sourced by place.tcl after scan stitching, on the open design.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# One group of ten cells at each point of the grid that lies clear of the
# macros, their halos and the clock entry corner. ASAP7 has no two-input mux,
# so AO22 stands in for it.
set spare_prefix   spare
set spare_columns  10
set spare_rows     8
set spare_keepout  2.0
set spare_tie      [lindex $tie_low_cell 0]
set spare_tie_pin  [lindex $tie_low_cell 1]
set spare_tie_load 16
set spare_clock    clk
set spare_group {
  nand2  NAND2xp5_ASAP7_75t_L
  nand2  NAND2xp5_ASAP7_75t_L
  nor2   NOR2xp67_ASAP7_75t_L
  nor2   NOR2xp67_ASAP7_75t_L
  inv    INVx2_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  aoi22  AOI22xp5_ASAP7_75t_L
  oai22  OAI22xp5_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  sdfh   SDFHx1_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

proc spare_keepouts {} {
  set boxes {}
  foreach inst [macro_instances] {
    set box    [$inst getBBox]
    set margin [dbu [expr {$::macro_halo + $::spare_keepout}]]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set core      [[block] getCoreArea]
set keepouts  [spare_keepouts]
set points    {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows)}]
    if {![inside_any $x $y $keepouts] && [row_at $x $y] ne "NULL"} {
      lappend points [list $x $y]
    }
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The cells of a group stand side by side in the row at the point, centred
# on it; detailed placement makes them legal. Every data input is tied low,
# and a tie cell serves a few cells only so that no constant net grows long.
# Outputs stay open.
#
# The flop's clock pin joins the core clock at its port. Tied, it is an
# unclocked register pin that check_setup reports, and the placement checks
# and the clock report stop on it. Clocked, the flop is one more sink that
# the tree builder balances.
set clock_bterm [[block] findBTerm $spare_clock]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 96 "Clock port $spare_clock is missing or unconnected."
}
set clock_net [$clock_bterm getNet]

# Register clock flops
# Groups over the register clock's sinks get a second spare flop on axi_clk,
# the divider gate's output, so that a later change in the register domain
# moves no clock pin and reroutes no clock net.
set spare_axi_kind   sdfh_axi
set spare_axi_master SDFHx1_ASAP7_75t_L
set spare_axi_reach  8.0

set axi_gate [[block] findInst [get_full_name [get_cells -of_objects \
                 [get_property [get_clocks axi_clk] sources]]]]
set axi_net  [[$axi_gate findITerm GCLK] getNet]

proc clock_sink_box {net box} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $::clock_gate_cell 0] || [string match ICG* $master]} {
      set box [clock_sink_box [[$inst findITerm GCLK] getNet] $box]
      continue
    }
    lassign [$inst getLocation] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

set axi_box [clock_sink_box $axi_net {}]
if {$axi_box eq {}} {
  utl::error FLW 98 "axi_clk at [$axi_gate getName] has no sinks."
}
set reach [dbu $spare_axi_reach]
lassign $axi_box x0 y0 x1 y1
set axi_box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]

set spare_list [open $layout_dir/spares.txt w]
puts $spare_list "# Spare cells written by flow/spares.tcl: name, master, x, y (um, before legalization)"

set tie_master [[ord::get_db] findMaster $spare_tie]
set group_width [$tie_master getWidth]
foreach {kind master_name} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 95 "Spare master $master_name is not in the libraries."
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

set axi_width [[[ord::get_db] findMaster $spare_axi_master] getWidth]

set spare_count 0
set axi_count   0
set tie_count   0
set group       0
foreach point $points {
  lassign $point x y
  set kinds $spare_group
  set width $group_width
  if {[inside_any $x $y [list $axi_box]]} {
    lappend kinds $spare_axi_kind $spare_axi_master
    set width [expr {$width + $axi_width}]
  }
  set row         [row_at $x $y]
  set site_width  [[$row getSite] getWidth]
  set row_box     [$row getBBox]
  set orientation [$row getOrient]
  set next_x      [expr {$x - $width / 2}]
  set next_x      [expr {[$row_box xMin] + $site_width * (($next_x - [$row_box xMin]) / $site_width)}]
  set group_name  [format "%s_%02d" $spare_prefix $group]

  set kept     {}
  set tie_net  NULL
  set tie_load $spare_tie_load
  set index    0
  foreach {kind master_name} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set clocks {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getSigType] {
        SIGNAL  { lappend inputs [$mterm getName] }
        CLOCK   { lappend clocks [$mterm getName] }
        POWER   -
        GROUND  {}
        default { utl::error FLW 97 "Pin [$mterm getName] of $master_name is of type [$mterm getSigType]." }
      }
    }

    if {$tie_load + [llength $inputs] > $spare_tie_load} {
      set tie_name "${group_name}_tie_$tie_count"
      set tie      [odb::dbInst_create [block] $tie_master $tie_name]
      $tie setOrient $orientation
      $tie setLocation $next_x [$row_box yMin]
      $tie setPlacementStatus PLACED
      lappend kept $tie
      set next_x   [expr {$next_x + [$tie_master getWidth]}]
      set tie_net  [odb::dbNet_create [block] "${tie_name}_low"]
      [$tie findITerm $spare_tie_pin] connect $tie_net
      set tie_load 0
      incr tie_count
    }

    set name [format "%s_%s_%d" $group_name $kind $index]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orientation
    $inst setLocation $next_x [$row_box yMin]
    $inst setPlacementStatus PLACED
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    foreach pin $clocks {
      if {$kind eq $spare_axi_kind} {
        [$inst findITerm $pin] connect $axi_net
      } else {
        [$inst findITerm $pin] connect $clock_net
      }
    }
    if {$kind eq $spare_axi_kind} {
      incr axi_count
    }
    incr tie_load [llength $inputs]

    if {![is_register $master_name]} {
      lappend kept $inst
    }
    puts $spare_list [format "%-28s %-24s %9.3f %9.3f" $name $master_name [microns $next_x] [microns [$row_box yMin]]]
    set next_x [expr {$next_x + [$master getWidth]}]
    incr spare_count
    incr index
  }

  # dont_touch goes on once the pins are connected. A dont_touch flop stops
  # the tree builder (ODB-0370), so the flops are left free: nothing times
  # them, and repair leaves their unloaded outputs alone.
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr group
}
close $spare_list

puts [format "Spares: %d cells in %d groups of %d, %d more flops on axi_clk, %d tie cells, grid %d x %d" \
        $spare_count $group [expr {[llength $spare_group] / 2}] $axi_count $tie_count \
        $spare_columns $spare_rows]
