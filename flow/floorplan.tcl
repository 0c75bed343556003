# ==============================================================================
# floorplan.tcl : outline, rows, tracks, macros, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

read_physical_views
read_slow_libraries
read_verilog $netlist
link_design $design_name

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is derived from the netlist's area at the target utilization.
# A block whose outline is frozen (frozen_die in its settings) keeps the
# derivation as a check that the frozen outline still holds the netlist at
# hand within one point of the target. A smaller netlist leaves the outline
# and lowers the utilization, since the chip has placed the block.
set target_utilization 0.53
set utilization_limit  0.01
set aspect_ratio       1.4
set repair_allowance   0.07
set core_margin        2.16
set tap_distance       25.0

# The core height steps by 2.16 um (8 rows, 45 M4 tracks), so that the pins
# of the macros flush with the north edge stay on M4 tracks. The width steps
# by 0.432 um, a whole number of sites and of M5 tracks.
set height_step 2.16
set width_step  0.432

foreach {name master} [list table $table_master ring $ring_master] {
  set object [[ord::get_db] findMaster $master]
  set ${name}_width  [microns [$object getWidth]]
  set ${name}_height [microns [$object getHeight]]
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_equivalent [$master getName]]
  if {$scan_name ne ""} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_area [expr {$scan_area + [microns [$scan_master getWidth]] * \
                         [microns [$scan_master getHeight]] - $area}]
    incr flop_count
  }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set site       [$tap_master getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Timing-driven placement's buffers, the tie cells and the scan enable tree
# added 6.8 % to the area of the scan netlist on the first placed netlist.
set repair_area [expr {$repair_allowance * ($cell_area + $scan_area)}]

proc outline_for {logic_area} {
  global macro_area target_utilization aspect_ratio
  set core_area [expr {($logic_area + $macro_area) / $target_utilization}]
  set width     [expr {sqrt($core_area * $aspect_ratio)}]
  return [list $width [expr {$core_area / $width}]]
}
set logic_area [expr {$cell_area + $scan_area + $repair_area}]
lassign [outline_for $logic_area] width height

# Every row piece has an end cap at both ends. Rows beside the table macros
# have five pieces, those beside the north pairs and the ring six, those
# beside the ring alone two; their pieces are too short for inner taps. The
# rows of the centre band get a tap every two tap distances.
set table_rows    [expr {ceil(($table_height + $macro_halo) / $row_height)}]
set ring_rows     [expr {ceil(($ring_height + $macro_halo) / $row_height)}]
set rows          [expr {$height / $row_height}]
set row_pieces    [expr {$rows + 4 * $table_rows + 5 * $table_rows + ($ring_rows - $table_rows)}]
set inner_taps    [expr {($rows - 2 * $table_rows) * $width / (2.0 * $tap_distance)}]
set tap_estimate  [expr {(2 * $row_pieces + $inner_taps) * $tap_area}]
lassign [outline_for [expr {$logic_area + $tap_estimate}]] width height

# The height takes the coarser step, and the width then keeps the area.
set derived_height [expr {$height_step * round($height / $height_step)}]
set derived_width  [expr {$width_step  * round($width * $height / $derived_height / $width_step)}]

if {[llength $frozen_die] == 2} {
  set outline_name "frozen core"
  lassign $frozen_die die_width die_height
  set core_width  [expr {$die_width  - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
} else {
  set outline_name "core"
  set core_width  $derived_width
  set core_height $derived_height
  set die_width   [expr {$core_width  + 2 * $core_margin}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
}
set core_area   [expr {$core_width * $core_height}]
set needed_area [expr {$logic_area + $tap_estimate + $macro_area}]
set utilization [expr {$needed_area / $core_area}]

puts "Outline derivation"
puts [format "  flops in netlist              %8d"        $flop_count]
puts [format "  cell area, synthesis          %10.1f um2" $cell_area]
puts [format "  scan flop growth              %10.1f um2" $scan_area]
puts [format "  repair allowance (%4.1f %%)     %10.1f um2" [expr {100 * $repair_allowance}] $repair_area]
puts [format "  taps and end caps, estimate   %10.1f um2" $tap_estimate]
puts [format "  macro area                    %10.1f um2" $macro_area]
puts [format "  core area at %4.1f %%           %10.1f um2" [expr {100 * $target_utilization}] \
                  [expr {$needed_area / $target_utilization}]]
puts [format "  derived core, on the grid     %8.3f x %.3f um" $derived_width $derived_height]
puts [format "  %-29s %8.3f x %.3f um (%.1f um2, %.3f : 1)" $outline_name \
                  $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts [format "  %-29s %8.1f %%, at most %.1f %% plus %.1f" "utilization in $outline_name" \
                  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_limit}]]
puts [format "  die                           %8.3f x %.3f um" $die_width $die_height]
if {$utilization - $target_utilization > $utilization_limit} {
  utl::error FLW 12 [format "The outline gives %.1f %% for this netlist, over %.1f %% plus %.1f." \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_limit}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

# M2 has seven tracks per cell row, at the cells' pin positions and on the rail.
#        layer  x_offset  x_pitch  y_offset  y_pitch
foreach {layer x_offset x_pitch y_offset y_pitch} {
         M1     0.009     0.036    0.009     0.036
         M3     0.009     0.036    0.009     0.036
         M4     0.009     0.036    0.012     0.048
         M5     0.012     0.048    0.012     0.048
         M6     0.012     0.048    0.016     0.064
         M7     0.016     0.064    0.016     0.064
         M8     0.116     0.080    0.116     0.080
         M9     0.116     0.080    0.116     0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The table macros stand in facing pairs, the west one mirrored, so that both
# pin edges face the channel that holds the two banks' logic. Two pairs sit on
# the south core edge and two on the north one, at the same distances from the
# pairs' vertical centre line. The block's ring_placement sets where the ring
# stands, and with it the channels and the pairs' centre line.
set table_names  [lsort -dictionary [lmap inst [instances_of $table_master] {$inst getName}]]
set table_macros [lmap name $table_names {[block] findInst $name}]
set ring_macros  [instances_of $ring_master]
if {[llength $table_macros] != 8 || [llength $ring_macros] != 1} {
  utl::error FLW 10 "Expected 8 $table_master and 1 $ring_master, found\
    [llength $table_macros] and [llength $ring_macros]."
}
set ring_macro [lindex $ring_macros 0]

set core_x0  $core_margin
set core_y0  $core_margin
set core_x1  [expr {$core_margin + $core_width}]
set core_y1  [expr {$core_margin + $core_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set pairs_x0 $core_x0
set pairs_x1 $core_x1

switch $ring_placement {
  north_centre {
    # The ring sits on the north edge at the centre. Along the north edge, the
    # gaps between core edge, pair and ring and the channels inside the pairs
    # all get the same width, the largest that fits.
    set gap [expr {($core_width - 4 * $table_width - $ring_width) / 6}]
    set gap [expr {$site_width * floor($gap / $site_width)}]
    set channel_width $gap
    set west_pair_x   [expr {$core_x0 + $gap}]
    set ring_slot     [list [expr {$centre_x - $ring_width / 2}] [expr {$core_y1 - $ring_height}] R0]
  }
  east_edge {
    # The ring stands upright in the north-east corner, its pins facing west
    # to the snapshot logic, and the dequeue pins lie below it. The pairs
    # share the width west of it, where the gaps between core edge, pairs and
    # ring and the channels all get the same width.
    set gap [expr {($core_width - $ring_width - 4 * $table_width) / 5}]
    set gap [expr {$site_width * floor($gap / $site_width)}]
    set channel_width $gap
    set pairs_x1      [expr {$core_x1 - $ring_width}]
    set west_pair_x   [expr {$core_x0 + $gap}]
    set ring_slot     [list $pairs_x1 [expr {$core_y1 - $ring_height}] R0]
  }
  default {
    utl::error FLW 15 "Unknown ring placement $ring_placement."
  }
}
if {$gap - 2 * $macro_halo < $min_row_length} {
  utl::error FLW 11 "Rows of [format %.2f [expr {$gap - 2 * $macro_halo}]] um between macros are too short for taps."
}
set pair_width [expr {2 * $table_width + $channel_width}]

proc mirrored_x {x width} {
  return [expr {$::pairs_x0 + $::pairs_x1 - $x - $width}]
}
set east_pair_x [mirrored_x $west_pair_x $pair_width]
set table_slots {}
foreach y [list $core_y0 [expr {$core_y1 - $table_height}]] {
  foreach pair_x [list $west_pair_x $east_pair_x] {
    lappend table_slots [list $pair_x $y MY]
    lappend table_slots [list [expr {$pair_x + $table_width + $channel_width}] $y R0]
  }
}

proc place_fixed_macro {inst slot} {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 0.0005 || abs([microns [$box yMin]] - $y) > 0.0005} {
    utl::error FLW 12 "Macro [$inst getName] moved off its slot to\
      ([microns [$box xMin]], [microns [$box yMin]])."
  }
  puts [format "  %-40s %-8s %9.3f %9.3f %4s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

puts "Macro placement"
foreach inst $table_macros slot $table_slots {
  place_fixed_macro $inst $slot
}
place_fixed_macro $ring_macro $ring_slot

# ------------------------------------------------------------------------------
# Bank fences
# ------------------------------------------------------------------------------

# The logic of the two banks of a pair is fenced into the pair's channel and a
# strip in front of its mouth, so that the macros' nets stay short. A bank is
# the unit two levels above its macro (the RAM wrapper, then the macro).
set mouth_depth   6.0
set min_bank_size 100

proc fence_bank_pair {west east y0 y1} {
  set x0     [expr {[microns [[$west getBBox] xMax]] + $::macro_halo}]
  set x1     [expr {[microns [[$east getBBox] xMin]] - $::macro_halo}]
  set name   "channel_[llength [[block] getRegions]]"
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  foreach macro [list $west $east] {
    set bank  "[join [lrange [split [$macro getName] .] 0 end-2] .]."
    set count 0
    foreach inst [[block] getInsts] {
      if {[string first $bank [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        $region addInst $inst
        incr count
      }
    }
    if {$count < $::min_bank_size} {
      utl::error FLW 14 "Bank of [$macro getName] has only $count cells."
    }
    puts [format "  %-12s %-32s %6d cells  %8.3f %8.3f %8.3f %8.3f" $name $bank $count $x0 $y0 $x1 $y1]
  }
}

puts "Bank fences"
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $table_macros [expr {2 * $pair}]]
  set east [lindex $table_macros [expr {2 * $pair + 1}]]
  set y    [lindex $table_slots [expr {2 * $pair}] 1]
  if {$y == $core_y0} {
    fence_bank_pair $west $east $core_y0 [expr {$core_y0 + $table_height + $mouth_depth}]
  } else {
    fence_bank_pair $west $east [expr {$core_y1 - $table_height - $mouth_depth}] $core_y1
  }
}

# ------------------------------------------------------------------------------
# Rows around macros and taps
# ------------------------------------------------------------------------------

tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

set tap_count 0
foreach inst [[block] getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr tap_count
  }
}
puts [format "Taps and end caps: %d cells, %.1f um2" $tap_count [expr {$tap_count * $tap_area}]]

set short_rows 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_row_length} {
    incr short_rows
  }
}
if {$short_rows > 0} {
  utl::error FLW 13 "$short_rows row pieces are shorter than $min_row_length um."
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The clock and the core reset stand alone at the south-west corner. Every
# signal pin takes the layer, centre and size that the block's pin table
# gives it (the block's settings say where the table comes from).
set corner_length 20.0

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# A pin plan (PIN_PLAN=1, the target pin-table) places the pins on the edges
# that the block's pin_edges gives, along the logic of a first global
# placement, writes the DEF from which scripts/pin_table.py makes the table,
# and ends the stage.
if {[setting PIN_PLAN 0]} {
  if {[info procs pin_edges] eq ""} {
    utl::error FLW 23 "The settings of $design_name give no pin edges: its pins are frozen."
  }
  set corner_ports {clk rst_n}
  set corner_x     [expr {$core_x0 + 2.0}]
  foreach port $corner_ports {
    place_pin -pin_name $port -layer $pin_layer_along -location [list $corner_x 0] -force_to_die_boundary
    set corner_x [expr {$corner_x + 1.0}]
  }

  set planned $corner_ports
  foreach {edge begin end patterns} [pin_edges] {
    set names [ports_matching $patterns]
    if {[llength $names] == 0} {
      utl::error FLW 20 "No port matches $patterns."
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
    puts [format "  %-6s %8.3f to %8.3f um  %3d pins  %s" $edge $begin $end [llength $names] $patterns]
    set planned [concat $planned $names]
  }
  set unplaced [lmap bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $planned [$bterm getName]] >= 0} continue
    $bterm getName
  }]
  if {[llength $unplaced] > 0} {
    utl::error FLW 21 "Ports without an edge: $unplaced"
  }

  # Each chain's scan input and output sit side by side, chain 0 westmost.
  set scan_ports {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
  }
  set_io_pin_constraint -pin_names $scan_ports -group -order

  global_placement -skip_io -density 0.60
  place_pins \
    -hor_layers $pin_layer_across \
    -ver_layers $pin_layer_along \
    -exclude    [format "bottom:0-%.1f" [expr {$core_x0 + $corner_length}]] \
    -exclude    [format "left:0-%.1f" [expr {$core_y0 + $corner_length}]]

  write_def $layout_dir/pin_plan.def
  puts "Pin plan: $layout_dir/pin_plan.def"
  exit
}

if {![file isfile $pin_table]} {
  utl::error FLW 24 "No pin table $pin_table."
}
set listed {}
set channel [open $pin_table]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name layer x y width height
  if {[[block] findBTerm $name] eq "NULL"} {
    utl::error FLW 22 "Pin $name of $pin_table is not a port of the design."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend listed $name
}
close $channel

set unplaced [lmap bterm [[block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $listed [$bterm getName]] >= 0} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  utl::error FLW 21 "Ports without a place in $pin_table: $unplaced"
}

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------

# A soft blockage keeps the placer's cells out of the south-west corner, so
# that the clock's entry buffers and trunk find room there.
set corner [odb::dbBlockage_create [block] \
  [dbu $core_x0] [dbu $core_y0] [dbu [expr {$core_x0 + $corner_length}]] [dbu [expr {$core_y0 + $corner_length}]]]
$corner setSoft

save_stage floorplan
