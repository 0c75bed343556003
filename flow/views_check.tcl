# ==============================================================================
# views_check.tcl : reads the hand-off views back against the routed block
# ==============================================================================

source $env(TECH_TCL)

set check         $env(CHECK)
set views_dir     $env(VIEWS_DIR)
set run_dir       $env(RUN_DIR)
set layout_dir    $env(LAYOUT_DIR)
set port_list     $env(PORT_LIST)
set untimed_ports $env(UNTIMED_PORTS)
set design_name   $env(DESIGN_NAME)
set faults        0

# A model figure may differ from the routed block's by this much. Setup and
# hold are the tables' zero-slew entries, and clock to output is interpolated
# between the load points around the 10 fF port load, so the model writer and
# the path search differ by rounding and interpolation alone, about a
# picosecond. A model of the wrong corner, or one that keeps the input
# driving cell (about 25 ps on every arc), lies far outside it.
set tolerance_ps 2.0

proc fault {message} {
  global faults
  if {$faults < 20} {
    puts "  fault: $message"
  }
  incr faults
}

proc require_file {file description} {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "$description $file is missing or empty"
    return 0
  }
  return 1
}

# Names as the readers print them, without the escapes of DEF and SPEF
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Port list of the finished database
# ------------------------------------------------------------------------------

set die_size {}
set ports    [dict create]
if {[require_file $port_list "port list"]} {
  set channel [open $port_list]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      die     { set die_size [lrange $line 1 2] }
      port    { dict set ports [lindex $line 1] [lrange $line 2 3] }
      ""      {}
      default { fault "port list: unparsed line '$line'" }
    }
  }
  close $channel
}
if {[llength $die_size] != 2 || [dict size $ports] == 0} {
  puts "View check $check: the port list $port_list is incomplete"
  exit 1
}

proc signal_ports {} {
  dict filter $::ports script {name value} {expr {[lindex $value 1] ni {POWER GROUND}}}
}

# Direction as OpenSTA spells it
proc timer_direction {io_type} {
  return [dict get {INPUT input OUTPUT output INOUT bidirect} $io_type]
}

# Runs a reader; an error or a warning from it is a fault.
proc read_view {description script} {
  sta::redirect_string_begin
  set failed   [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fault "$description does not read: $error"
    return 0
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  foreach warning $warnings {
    fault "$description: $warning"
  }
  return [expr {[llength $warnings] == 0}]
}

# The platform's cell libraries warn of timing groups on output ports; they
# are no view of this block, so their messages are dropped.
proc read_libraries {libraries} {
  sta::redirect_string_begin
  foreach lib $libraries {
    read_liberty $lib
  }
  sta::redirect_string_end
}

# ------------------------------------------------------------------------------
# Abstract against the routed DEF
# ------------------------------------------------------------------------------

proc box_list {box {dx 0} {dy 0}} {
  list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
       [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

proc grow {bounds layer box} {
  upvar $bounds extent
  lassign $box x0 y0 x1 y1
  if {[dict exists $extent $layer]} {
    lassign [dict get $extent $layer] a0 b0 a1 b1
    set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                  [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
  }
  dict set extent $layer $box
}

# Parts of a box that a list of boxes leaves uncovered
proc uncovered {box covers} {
  set open [list $box]
  foreach cover $covers {
    lassign $cover c0 d0 c1 d1
    set left {}
    foreach piece $open {
      lassign $piece x0 y0 x1 y1
      if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
        lappend left $piece
        continue
      }
      if {$x0 < $c0} { lappend left [list $x0 $y0 $c0 $y1] }
      if {$c1 < $x1} { lappend left [list $c1 $y0 $x1 $y1] }
      set a0 [expr {max($x0, $c0)}]
      set a1 [expr {min($x1, $c1)}]
      if {$y0 < $d0} { lappend left [list $a0 $y0 $a1 $d0] }
      if {$d1 < $y1} { lappend left [list $a0 $d1 $a1 $y1] }
    }
    set open $left
  }
  return $open
}

proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return $layers
}

# Extent of the block's metal on each layer: cells and macros by their
# masters' layers, supply straps and vias, and the centre lines and vias of
# the signal routing. Coordinates are gathered in lists by layer or via and
# reduced at the end, since over a million points pass through here.
proc layer_extents {} {
  set extent [dict create]

  # Cells by master, then each master's layers
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set masters($master) 1
    lappend low_xs($master) [$box xMin]
    lappend low_ys($master) [$box yMin]
    lappend high_xs($master) [$box xMax]
    lappend high_ys($master) [$box yMax]
  }
  foreach master [array names masters] {
    set layers {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set box [list [tcl::mathfunc::min {*}$low_xs($master)] [tcl::mathfunc::min {*}$low_ys($master)] \
                  [tcl::mathfunc::max {*}$high_xs($master)] [tcl::mathfunc::max {*}$high_ys($master)]]
    foreach layer [lsort -unique $layers] {
      grow extent $layer $box
    }
  }

  # Supply straps and their vias
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set key via:$via
        } else {
          set key [[$sbox getTechLayer] getName]
        }
        lappend strap_low_xs($key) [$sbox xMin]
        lappend strap_low_ys($key) [$sbox yMin]
        lappend strap_high_xs($key) [$sbox xMax]
        lappend strap_high_ys($key) [$sbox yMax]
      }
    }
  }
  foreach key [array names strap_low_xs] {
    set box [list [tcl::mathfunc::min {*}$strap_low_xs($key)] [tcl::mathfunc::min {*}$strap_low_ys($key)] \
                  [tcl::mathfunc::max {*}$strap_high_xs($key)] [tcl::mathfunc::max {*}$strap_high_ys($key)]]
    set layers [expr {[string match via:* $key] ? [via_layers [string range $key 4 end]] : [list $key]}]
    foreach layer $layers {
      grow extent $layer $box
    }
  }

  # Signal routing, point by point; a via counts on each of its layers.
  set path      $odb::dbWireDecoder_PATH
  set junction  $odb::dbWireDecoder_JUNCTION
  set short     $odb::dbWireDecoder_SHORT
  set virtual   $odb::dbWireDecoder_VWIRE
  set point     $odb::dbWireDecoder_POINT
  set point_ext $odb::dbWireDecoder_POINT_EXT
  set block_via $odb::dbWireDecoder_VIA
  set tech_via  $odb::dbWireDecoder_TECH_VIA
  set end       $odb::dbWireDecoder_END_DECODE
  set ignored   [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE \
                      $odb::dbWireDecoder_RECT]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $end} {
      if {$opcode == $point || $opcode == $point_ext} {
        lassign [$decoder getPoint] x y
        lappend xs($layer) $x
        lappend ys($layer) $y
      } elseif {$opcode == $path || $opcode == $junction || $opcode == $short || $opcode == $virtual} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $block_via || $opcode == $tech_via} {
        set via [expr {$opcode == $block_via ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend via_xs($via) $x
        lappend via_ys($via) $y
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode ni $ignored} {
        # A patch (RECT) lies at the last point; the others carry no shape.
        fault "net [$net getName]: wire opcode $opcode is not read"
        break
      }
    }
  }
  foreach layer [array names xs] {
    grow extent $layer [list [tcl::mathfunc::min {*}$xs($layer)] [tcl::mathfunc::min {*}$ys($layer)] \
                             [tcl::mathfunc::max {*}$xs($layer)] [tcl::mathfunc::max {*}$ys($layer)]]
  }
  foreach via [array names via_xs] {
    set box [list [tcl::mathfunc::min {*}$via_xs($via)] [tcl::mathfunc::min {*}$via_ys($via)] \
                  [tcl::mathfunc::max {*}$via_xs($via)] [tcl::mathfunc::max {*}$via_ys($via)]]
    foreach layer [via_layers $via] {
      grow extent $layer $box
    }
  }
  return $extent
}

# Runs a reader of OpenROAD's database; an error or a warning is a fault.
proc read_layout {description script} {
  utl::teeStringBegin
  set failed   [catch {uplevel 1 $script} error]
  set messages [utl::teeStringEnd]
  if {$failed} {
    fault "$description does not read: $error"
    return 0
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  foreach warning $warnings {
    fault "$description: $warning"
  }
  return [expr {[llength $warnings] == 0}]
}

proc read_routed_def {} {
  set def $::layout_dir/final.def
  if {![require_file $def "routed DEF"]} {
    return 0
  }
  read_lef $::tech_lef
  foreach cell_lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $cell_lef
  }
  return [read_layout "routed DEF $def" {read_def $def}]
}

proc check_abstract {} {
  set lef $::views_dir/$::design_name.lef
  if {![require_file $lef "abstract"] || ![read_layout "abstract $lef" {read_lef $lef}]} {
    return
  }
  set master [[ord::get_db] findMaster $::design_name]
  if {$master eq "NULL"} {
    fault "$lef has no macro $::design_name"
    return
  }
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dx    [$die xMin]
  set dy    [$die yMin]
  set dbu   [$block getDbUnitsPerMicron]

  # Size
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault [format "macro size %.3f x %.3f um, routed die %.3f x %.3f um" \
             [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
             [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  foreach axis {0 1} size [list [$die dx] [$die dy]] {
    if {abs([lindex $::die_size $axis] * $dbu - $size) > 1} {
      fault "routed die [expr {double($size) / $dbu}] um against the port list's [lindex $::die_size $axis] um"
    }
  }

  # Pins, by name, direction, use and every shape
  set shapes     0
  set equal      0
  set pin_layers {}
  set pin_names  {}
  foreach bterm [$block getBTerms] {
    set name  [plain [$bterm getName]]
    lappend pin_names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fault "pin $name of the routed block is missing"
      continue
    }
    if {![dict exists $::ports $name]} {
      fault "pin $name is not in the port list"
    }
    set same 1
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      fault "pin $name is [$mterm getIoType] [$mterm getSigType], routed [$bterm getIoType] [$bterm getSigType]"
      set same 0
    }
    set routed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend routed [concat [[$box getTechLayer] getName] [box_list $box $dx $dy]]
      }
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend abstract [concat [[$box getTechLayer] getName] [box_list $box]]
      }
    }
    set extra   [lmap shape $abstract {expr {$shape in $routed ? [continue] : $shape}}]
    set missing [lmap shape $routed {expr {$shape in $abstract ? [continue] : $shape}}]
    if {[llength $routed] == 0} {
      fault "pin $name has no shape in the routed DEF"
      set same 0
    } elseif {[llength $extra] || [llength $missing] || [llength $abstract] != [llength $routed]} {
      fault "pin $name: abstract shapes [lrange $extra 0 1], routed shapes [lrange $missing 0 1] (dbu)"
      set same 0
    }
    incr equal $same
    incr shapes [llength $routed]
    lappend pin_layers {*}[lmap shape $routed {lindex $shape 0}]
  }
  foreach mterm [$master getMTerms] {
    if {[plain [$mterm getName]] ni $pin_names} {
      fault "pin [$mterm getName] is not a pin of the routed block"
    }
  }
  if {[llength $pin_names] == 0 || $shapes == 0} {
    fault "no pin of the routed block was compared"
  }

  # Obstructions cover the block's metal on every layer it uses.
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set box_coordinates [box_list $box]
    lassign $box_coordinates x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > [$die dx] || $y1 > [$die dy]} {
      fault "obstruction on [[$box getTechLayer] getName] reaches outside the die"
    }
    dict lappend obstructions [[$box getTechLayer] getName] $box_coordinates
  }
  set extent [layer_extents]
  if {[dict size $extent] == 0} {
    fault "the routed DEF shows no metal"
  }
  # A cut needs metal on both sides, so the metal's obstructions block it.
  set tech [[ord::get_db] getTech]
  set cuts {}
  dict for {layer box} $extent {
    if {[[$tech findLayer $layer] getType] eq "CUT"} {
      lappend cuts $layer
      continue
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]]
    set covers [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    if {[llength [uncovered $box $covers]] > 0} {
      fault "the block's $layer ([format {%.2f %.2f %.2f %.2f} {*}[lmap value $box {expr {double($value) / $dbu}}]] um)\
             is not covered by obstructions"
    }
  }
  set covered {}
  foreach layer [lsort [dict keys $extent]] {
    if {$layer ni $cuts} {
      lappend covered $layer
    }
  }
  if {[llength $covered] == 0} {
    fault "no layer of the routed DEF was compared with the obstructions"
  }
  set spare {}
  foreach layer [dict keys $obstructions] {
    if {$layer ni $covered} {
      lappend spare $layer
    }
  }

  puts "Abstract: $equal of [llength $pin_names] pins ($shapes shapes on [join [lsort -unique $pin_layers] {, }])\
        equal to the routed DEF, size [format {%.3f x %.3f} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] um;\
        obstructions cover the block's shapes on [llength $covered] layers ([join $covered {, }]),\
        cuts [join [lsort $cuts] {, }] lie under them[expr {[llength $spare] ? "; also obstructed: [join $spare {, }]" : ""}]"
}

# Cells and nets of the routed DEF, physical-only cells and supplies aside,
# in the form that check_netlist compares.
proc write_routed_netlist {file} {
  set block    [ord::get_db_block]
  set physical [dict create]
  set channel  [open $file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict incr physical [$master getName]
      continue
    }
    puts $channel "cell [plain [$inst getName]] [$master getName]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      if {![dict exists $physical [[[$iterm getInst] getMaster] getName]]} {
        lappend members "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend members "port:[plain [$bterm getName]]"
    }
    if {[llength $members] > 0} {
      puts $channel "net [lsort $members]"
    }
  }
  dict for {master count} $physical {
    puts $channel "physical $master $count"
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Netlist against the routed DEF
# ------------------------------------------------------------------------------

proc read_netlist {libraries} {
  set netlist $::views_dir/$::design_name.v
  if {![require_file $netlist "netlist"]} {
    return 0
  }
  read_libraries $libraries
  return [read_view "netlist $netlist" {read_verilog $netlist; link_design $::design_name}]
}

proc check_netlist {} {
  set design_ports [dict create]
  foreach port [get_ports *] {
    dict set design_ports [get_full_name $port] [get_property $port direction]
  }
  dict for {name value} [signal_ports] {
    if {![dict exists $design_ports $name]} {
      fault "netlist port $name is missing"
    } elseif {[dict get $design_ports $name] ne [timer_direction [lindex $value 0]]} {
      fault "netlist port $name is [dict get $design_ports $name]"
    }
  }
  if {[dict size $design_ports] != [dict size [signal_ports]]} {
    fault "netlist has [dict size $design_ports] ports, the block [dict size [signal_ports]]"
  }

  # Every instance has a Liberty cell with signal pins.
  set cells     [dict create]
  set pin_count [dict create]
  foreach inst [get_cells *] {
    set cell_name [get_property $inst ref_name]
    if {![dict exists $pin_count $cell_name]} {
      set lib_cell [get_lib_cells -quiet */$cell_name]
      dict set pin_count $cell_name \
        [expr {$lib_cell eq "" ? -1 : [llength [get_lib_pins -of_objects [lindex $lib_cell 0]]]}]
    }
    switch -- [dict get $pin_count $cell_name] {
      -1 { fault "instance [get_full_name $inst] of $cell_name has no Liberty cell" }
      0  { fault "instance [get_full_name $inst] of $cell_name is physical only" }
    }
    dict set cells [get_full_name $inst] $cell_name
  }

  # Same cells and connections as the routed DEF
  set routed_file $::run_dir/routed_netlist.txt
  if {![require_file $routed_file "connectivity of the routed DEF"]} {
    return
  }
  set routed_cells [dict create]
  set routed_nets  [dict create]
  set physical     0
  set channel [open $routed_file]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      cell     { dict set routed_cells [lindex $line 1] [lindex $line 2] }
      net      { dict set routed_nets [lrange $line 1 end] 1 }
      physical { incr physical [lindex $line 2] }
      default  { fault "$routed_file: unparsed line '$line'" }
    }
  }
  close $channel
  if {[dict size $routed_cells] == 0 || [dict size $routed_nets] == 0} {
    fault "$routed_file lists no cells or no nets"
    return
  }

  set equal_cells 0
  dict for {name master} $routed_cells {
    if {![dict exists $cells $name]} {
      fault "cell $name ($master) of the routed DEF is missing"
    } elseif {[dict get $cells $name] ne $master} {
      fault "cell $name is [dict get $cells $name], routed $master"
    } else {
      incr equal_cells
    }
  }
  dict for {name master} $cells {
    if {![dict exists $routed_cells $name]} {
      fault "cell $name ($master) is not in the routed DEF"
    }
  }

  set nets       0
  set equal_nets 0
  foreach net [get_nets *] {
    set members [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend members "port:[get_full_name $port]"
    }
    if {[llength $members] == 0} {
      continue
    }
    set members [lsort $members]
    if {[dict exists $routed_nets $members]} {
      dict unset routed_nets $members
      incr equal_nets
    } else {
      fault "net [get_full_name $net] ([lrange $members 0 3]) differs from the routed DEF"
    }
    incr nets
  }
  dict for {members value} $routed_nets {
    fault "routed net of [lrange $members 0 3] is not in the netlist"
  }
  puts "Netlist: $equal_cells of [dict size $cells] cells and $equal_nets of $nets nets equal to the routed DEF\
        ([dict size $routed_cells] cells, $physical physical-only cells left out), [dict size $design_ports] ports"
}

# ------------------------------------------------------------------------------
# Parasitics against the netlist
# ------------------------------------------------------------------------------

proc netlist_nets {} {
  set nets [dict create]
  foreach net [get_nets *] {
    set members [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend members "port:[get_full_name $port]"
    }
    dict set nets [get_full_name $net] [lsort $members]
  }
  return $nets
}

# The nets of a SPEF file with their connections, names resolved
proc spef_nets {spef} {
  set names   [dict create]
  set nets    [dict create]
  set section header
  set net     ""
  set line_number 0
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trimright $line]
    if {$line eq ""} {
      continue
    }
    switch -exact -- $line {
      *NAME_MAP { set section names; continue }
      *PORTS    { set section ports; continue }
      *CONN     { set section conn;  continue }
      *CAP      { set section cap;   continue }
      *RES      { set section res;   continue }
      *END      { set section end;   continue }
    }
    if {[string match {\*D_NET *} $line]} {
      if {![regexp {^\*D_NET (\S+) \S+$} $line -> net]} {
        fault "$spef line $line_number: unparsed line '$line'"
        break
      }
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set net [plain $net]
      if {[dict exists $nets $net]} {
        fault "$spef line $line_number: net $net comes twice"
      }
      dict set nets $net {}
      set section net
      continue
    }
    set parsed 1
    switch $section {
      header {
        set parsed [regexp {^\*[A-Z_]+ } $line]
      }
      names {
        if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
          dict set names $index $name
        } else {
          set parsed 0
        }
      }
      ports {
        set parsed [regexp {^(\*P )?\S+ [IOB]( .*)?$} $line]
      }
      conn {
        if {[regexp {^\*P (\S+) [IOB]} $line -> port]} {
          if {[dict exists $names $port]} {
            set port [dict get $names $port]
          }
          dict lappend nets $net "port:[plain $port]"
        } elseif {[regexp {^\*I (\S+):([^:\s]+) [IOB]} $line -> inst pin]} {
          if {[dict exists $names $inst]} {
            set inst [dict get $names $inst]
          }
          dict lappend nets $net "[plain $inst]/$pin"
        } else {
          set parsed 0
        }
      }
      cap {
        set parsed [regexp {^\d+ \S+ (\S+ )?[-+0-9.eE]+$} $line]
      }
      res {
        set parsed [regexp {^\d+ \S+ \S+ [-+0-9.eE]+$} $line]
      }
      default {
        set parsed 0
      }
    }
    if {!$parsed} {
      fault "$spef line $line_number: unparsed line '$line'"
    }
  }
  close $channel
  return $nets
}

proc check_parasitics {corner} {
  set spef $::views_dir/${::design_name}_$corner.spef
  if {![require_file $spef "parasitics"]} {
    return
  }

  # Every net with a driver and a load has parasitics, with the same
  # connections, and every net of the file is in the netlist.
  set netlist [netlist_nets]
  set parasitic_nets [spef_nets $spef]
  if {[dict size $parasitic_nets] == 0} {
    fault "$spef has no nets"
    return
  }
  set single 0
  set equal  0
  dict for {name members} $netlist {
    if {[dict exists $parasitic_nets $name]} {
      set connections [lsort [dict get $parasitic_nets $name]]
      if {$connections ne $members} {
        fault "$spef: net $name connects [lrange $connections 0 3], the netlist [lrange $members 0 3]"
      } else {
        incr equal
      }
      dict unset parasitic_nets $name
    } elseif {[llength $members] < 2} {
      incr single
    } else {
      fault "$spef has no net $name"
    }
  }
  dict for {name members} $parasitic_nets {
    fault "$spef: net $name is not in the netlist"
  }
  set compared [expr {[dict size $netlist] - $single}]

  # The reader's view: a driver without parasitics has no load.
  if {![read_view "parasitics $spef" {read_spef $spef}]} {
    return
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "the annotation report has no counts of unannotated drivers"
    return
  }
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fault "unannotated driver $name is not in the netlist"
      continue
    }
    set loads 0
    set driver_nets [expr {[get_pins -quiet $name] eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    foreach net $driver_nets {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      fault "driver $name has $loads loads but no parasitics"
    }
  }
  if {$partial > 0} {
    fault "$partial drivers are annotated only in part"
  }
  puts "Parasitics $corner: $equal of $compared nets with the netlist's connections, $single one-pin nets without;\
        $unannotated drivers unannotated, $unloaded of them without load, $partial annotated in part"
}

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------

# The written constraints are run in an interpreter of their own that only
# records them: each command's arguments, with object queries returning the
# names. Any other command is a fault.
proc record_constraints {sdc} {
  set recorder [interp create -safe]
  $recorder eval {
    set commands {}
    proc object_names {args} {
      set names {}
      foreach arg $args {
        if {![string match -* $arg]} {
          lappend names {*}$arg
        }
      }
      return $names
    }
    foreach query {get_ports get_pins get_clocks get_cells get_lib_cells get_nets} {
      interp alias {} $query {} object_names
    }
    proc record {args} {
      lappend ::commands $args
      return ""
    }
    foreach command {
      current_design create_clock create_generated_clock set_clock_uncertainty
      set_propagated_clock set_max_delay set_min_delay set_false_path set_multicycle_path
      set_driving_cell set_load set_input_delay set_output_delay set_case_analysis
      set_timing_derate set_input_transition set_max_transition set_max_capacitance
      set_max_fanout set_clock_latency set_clock_transition
    } {
      interp alias {} $command {} record $command
    }
  }
  if {[catch {$recorder invokehidden source $sdc} message]} {
    fault "$sdc: $message"
    interp delete $recorder
    return {}
  }
  set commands [$recorder eval {set commands}]
  interp delete $recorder
  if {[llength $commands] == 0} {
    fault "$sdc holds no constraint"
  }
  return $commands
}

# Options with a value, and objects, of one recorded command
proc command_options {words} {
  set options [dict create]
  set objects {}
  set flags {-max -min -rise -fall -add_delay -setup -hold -early -late -cell_delay -net_delay
             -cell_check -ignore_clock_latency -add -network_latency_included -source_latency_included
             -pin_load -wire_load -subtract_pin_load -clock_fall -level_sensitive -combinational -invert}
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {[string match -* $word]} {
      dict set options $word [lindex $words [incr i]]
    } else {
      lappend objects $word
    }
  }
  return [list $options $objects]
}

# A port delay without -min or -max sets both.
proc delay_roles {side options} {
  set roles {}
  foreach bound {min max} {
    if {[dict exists $options -$bound] || !([dict exists $options -min] || [dict exists $options -max])} {
      lappend roles ${side}_$bound
    }
  }
  return $roles
}

# What the constraints of a mode say about each port: clock, held, input or
# output delay, path bound, hold left untimed.
proc port_constraints {commands} {
  set roles [dict create]
  foreach words $commands {
    lassign [command_options $words] options objects
    switch [lindex $words 0] {
      create_clock      { set role clock;  set targets [lindex $objects 0] }
      set_case_analysis { set role held;   set targets [lindex $objects 1] }
      set_input_delay   { set role [delay_roles input $options]
                          set targets [lindex $objects 1] }
      set_output_delay  { set role [delay_roles output $options]
                          set targets [lindex $objects 1] }
      set_max_delay     { set role bounded
                          set targets [expr {[dict exists $options -from] ? [dict get $options -from] : {}}] }
      set_false_path    { set role [expr {[dict exists $options -hold] ? "hold_untimed"
                                          : [dict exists $options -setup] ? "setup_untimed" : "untimed"}]
                          set targets [expr {[dict exists $options -from] ? [dict get $options -from] : {}}] }
      default           { continue }
    }
    foreach target $targets {
      if {[dict exists $::ports $target]} {
        foreach port_role $role {
          dict set roles $target $port_role 1
        }
      }
    }
  }
  return $roles
}

proc check_constraints {mode} {
  set sdc $::views_dir/${::design_name}_$mode.sdc
  if {![require_file $sdc "constraints"]} {
    return
  }
  set roles [port_constraints [record_constraints $sdc]]
  if {![read_view "constraints $sdc" {read_sdc $sdc}]} {
    return
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [expr {[$clock is_generated] ? "[get_name $clock] (generated)"
                                                : [format "%s (%g ps)" [get_name $clock] [expr {[$clock period] * 1e12}]]}]
  }
  set clocks [lsort $clocks]
  if {[llength $clocks] == 0} {
    fault "$sdc defines no clock"
  }

  # Every signal port is a clock, held, or has a budget.
  set counts [dict create]
  dict for {name value} [signal_ports] {
    set port_roles [expr {[dict exists $roles $name] ? [dict keys [dict get $roles $name]] : {}}]
    if {[llength $port_roles] == 0} {
      fault "$mode constraints leave port $name free"
    }
    foreach role $port_roles {
      dict incr counts $role
    }
  }
  puts "Constraints $mode: clocks [join $clocks {, }]; ports\
        [join [lmap {role count} $counts {string cat $count " " $role}] {, }]"
}

# ------------------------------------------------------------------------------
# Port timing figures
# ------------------------------------------------------------------------------

# The worst figure of each port, by kind and transition at the port: setup
# and hold of an input against the clock pin, clock to output (late and
# early), and the delay from an input to an output. The uncertainty and the
# reconvergence credit are left out, as the model has neither, and with the
# credit off the worst slack of a clock is also its worst figure.
proc port_figures {} {
  sta::set_crpr_enabled 0
  set figures [dict create]
  foreach port [get_ports *] {
    set name  [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set side [expr {$input ? "-${rf}_from" : "-${rf}_to"}]
        foreach path_end [find_timing_paths $side $port -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          set points [get_property $path_end points]
          set first  [[lindex $points 0] pin]
          set start  [[lindex $points 0] arrival]
          set end    [[lindex $points end] arrival]
          set margin [$path_end margin]
          if {[$first is_top_level_port] && [$path_end is_output_delay]} {
            if {!$input} {
              continue
            }
            set kind  through_$delay
            set value [expr {$end - $start}]
          } elseif {$input} {
            # The capturing clock's latency, also where a path bound
            # ignores it: the model relates such a bound to the clock pin.
            set clock_delay [expr {[[$path_end target_clk_path] arrival] - [[$path_end target_clk_edge] time]}]
            set kind  [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $end - $start + $margin - $clock_delay
                                             : $clock_delay + $margin - $end + $start}]
          } else {
            # Launched on the rising edge of its clock; the model's arcs are
            # rising_edge only (check_model_arcs).
            set launch [lindex [[get_property $path_end startpoint_clock] waveform] 0]
            set kind   clock_to_output_$delay
            set value  [expr {$end - $launch}]
          }
          set value [expr {$value * 1e12}]
          set key   [list $name $kind $rf]
          if {[dict exists $figures $key]} {
            set known [lindex [dict get $figures $key] 0]
            if {$kind in {clock_to_output_min through_min} ? $value >= $known : $value <= $known} {
              continue
            }
          }
          dict set figures $key [list $value [get_full_name [$path_end pin]]]
        }
      }
    }
  }
  return $figures
}

# Why a port of the routed block has no timing path at all
proc untimed_reason {name} {
  set port [get_ports $name]
  foreach clock [all_clocks] {
    if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      return clock
    }
  }
  if {$name in $::untimed_ports} {
    return held
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    return [expr {[get_property $port direction] eq "input" ? "unloaded" : "open"}]
  }
  if {[get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    return [expr {[llength $loads] == 0 ? "unloaded" : "no_path"}]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set tie_cells [list [lindex $::tie_high_cell 0] [lindex $::tie_low_cell 0]]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] in $tie_cells} {
    return tied
  }
  return no_path
}

# Whether a path touches a memory
proc through_memory {path_end} {
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    if {![$pin is_top_level_port]
        && [get_property [get_cells -of_objects $pin] ref_name] in $::macro_cells} {
      return 1
    }
  }
  return 0
}

# Port figures of the routed block at one grade and corner, read in the
# place and route tool with the same constraints as the timing model.
proc write_routed_figures {grade corner} {
  set spef      $::views_dir/${::design_name}_$corner.spef
  set model_sdc [expr {[info exists ::env(MODEL_SDC_$grade)] ? $::env(MODEL_SDC_$grade) : ""}]
  set odb       $::layout_dir/final.odb
  if {![require_file $spef "parasitics"] || ![require_file $model_sdc "model constraints"]
      || ![require_file $odb "routed database"]} {
    return
  }
  read_libraries [set ::libs_$corner]
  read_db $odb
  if {![read_view "parasitics $spef" {read_spef $spef}]} {
    return
  }
  set ::clock_tree_built 1
  if {![read_view "model constraints $model_sdc" {read_sdc $model_sdc}]} {
    return
  }

  set figures [port_figures]
  if {[dict size $figures] == 0} {
    fault "the routed block has no port path at the $corner corner"
    return
  }

  # Port paths and internal worst paths that pass a memory
  set memories {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $::macro_cells} {
      lappend memories $inst
    }
  }
  set memory_inputs  [get_pins -of_objects $memories -filter "direction == input"]
  set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
  set memory_ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      set paths [concat [find_timing_paths -from $port -to $memory_inputs -path_delay min_max] \
                        [find_timing_paths -from $port -through $memory_outputs -path_delay min_max]]
    } else {
      set paths [find_timing_paths -through $memory_outputs -to $port -path_delay min_max]
    }
    if {[llength $paths] > 0} {
      lappend memory_ports [get_full_name $port]
    }
  }
  set memory_clocks {}
  foreach clock [all_clocks] {
    set worst [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1]
    if {[llength $worst] && [through_memory [lindex $worst 0]]} {
      lappend memory_clocks [get_name $clock]
    }
  }

  set file    $::run_dir/port_timing_${grade}_$corner.txt
  set channel [open $file w]
  puts $channel "# Generated by flow/views_check.tcl: port figures of the routed block at the $corner corner\
                 of the $grade MHz grade, ps"
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      puts $channel [list clock [get_name $clock] [format %.3f [expr {[$clock period] * 1e12}]]]
    }
  }
  dict for {key value} $figures {
    puts $channel [list figure {*}$key [format %.3f [lindex $value 0]] [lindex $value 1]]
  }
  set timed [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]]
  set untimed [dict create]
  dict for {name value} [signal_ports] {
    if {$name ni $timed} {
      set reason [untimed_reason $name]
      puts $channel [list untimed $name $reason]
      dict incr untimed $reason
    }
  }
  puts $channel [list memory_ports [llength $memories] {*}[lsort $memory_ports]]
  puts $channel [list memory_worst_path {*}[lsort $memory_clocks]]
  close $channel

  puts "Routed port timing ${grade}_$corner: [dict size $figures] figures of [llength $timed] ports, without paths:\
        [join [lmap {reason count} $untimed {string cat $count " " $reason}] {, }];\
        [llength $memory_ports] ports with paths to or from the [llength $memories] memories,\
        worst path through a memory: [expr {[llength $memory_clocks] ? [join $memory_clocks {, }] : "none"}]"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

proc read_routed_figures {grade corner} {
  set file $::run_dir/port_timing_${grade}_$corner.txt
  set figures [dict create]
  set untimed [dict create]
  set periods [dict create]
  if {![require_file $file "routed port timing"]} {
    return [list $figures $untimed $periods]
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      figure {
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]]} {
          fault "$file: unparsed line '$line'"
          continue
        }
        dict set figures [lrange $line 1 3] [lindex $line 4]
      }
      clock {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          fault "$file: unparsed line '$line'"
          continue
        }
        dict set periods [lindex $line 1] [lindex $line 2]
      }
      untimed           { dict set untimed [lindex $line 1] [lindex $line 2] }
      memory_ports      -
      memory_worst_path {}
      default           { fault "$file: unparsed line '$line'" }
    }
  }
  close $channel
  if {[dict size $figures] == 0} {
    fault "$file holds no figure"
  }
  if {[dict size $periods] == 0} {
    fault "$file holds no clock period"
  }
  return [list $figures $untimed $periods]
}

# Ports and arcs of the model against the port list and the functional
# constraints
proc check_model_arcs {lib_cell roles clock_ports} {
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name] && [llength [dict keys $::ports "$name\\\[*"]] == 0} {
      fault "model pin $name is not a port of the block"
    }
  }
  dict for {name value} [signal_ports] {
    if {![dict exists $pins $name]} {
      fault "model pin $name is missing"
    } elseif {[dict get $pins $name] ne [timer_direction [lindex $value 0]]} {
      fault "model pin $name is [dict get $pins $name]"
    }
  }

  # Arc kinds by port; checks and clock to output start at a clock port, on
  # its rising edge.
  set kinds [dict create]
  set arcs  0
  foreach arc_set [lindex [get_timing_edges -of_objects $lib_cell] 0] {
    set role [$arc_set role]
    set from [expr {[$arc_set from] eq "NULL" ? "" : [get_name [$arc_set from]]}]
    set to   [get_name [$arc_set to]]
    switch -- $role {
      setup - hold {
        dict set kinds $to $role 1
      }
      "Reg Clk to Q" {
        dict set kinds $to clock_to_output 1
      }
      combinational {
        dict set kinds $from through 1
        continue
      }
      "min clock tree path" - "max clock tree path" - width - period {
        continue
      }
      default {
        fault "model arc $from to $to has the role $role, which the check does not read"
        continue
      }
    }
    incr arcs
    if {$from ni $clock_ports} {
      fault "model $role arc of $to is related to $from, not a clock port"
    }
    foreach arc [$arc_set timing_arcs] {
      if {[$arc from_edge_name] ne "rise"} {
        fault "model $role arc of $to starts on the clock's [$arc from_edge_name] edge"
        break
      }
    }
  }
  if {$arcs == 0} {
    fault "the model has no port arcs"
  }

  # An arc only where the functional constraints time the port
  set allowed {
    setup           {input_max bounded}
    hold            {input_min}
    clock_to_output {output_max output_min}
    through         {input_max}
  }
  dict for {name port_kinds} $kinds {
    set port_roles [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    foreach kind [dict keys $port_kinds] {
      set timed 0
      foreach role [dict get $allowed $kind] {
        if {[dict exists $port_roles $role]} {
          set timed 1
        }
      }
      if {[dict exists $port_roles held] || [dict exists $port_roles untimed]
          || ($kind eq "hold" && [dict exists $port_roles hold_untimed])
          || ($kind eq "setup" && [dict exists $port_roles setup_untimed])} {
        set timed 0
      }
      if {!$timed} {
        fault "model has a $kind arc on $name, which the functional constraints do not time"
      }
    }
  }
  return $arcs
}

# A top level that holds only the model, its ports named as the block's
proc write_model_top {file} {
  set buses [dict create]
  dict for {name value} [signal_ports] {
    set direction [timer_direction [lindex $value 0]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections  {}
  dict for {base bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $base;"
    } else {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set channel [open $file w]
  puts $channel "// Generated by flow/views_check.tcl: the timing model alone"
  puts $channel "module ${::design_name}_model_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $::design_name block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
}

proc check_model {grade corner} {
  set lib  $::views_dir/${::design_name}_${grade}_$corner.lib
  set sdc  $::views_dir/${::design_name}_func_$grade.sdc
  lassign [read_routed_figures $grade $corner] routed untimed periods
  if {![require_file $lib "timing model"] || ![require_file $sdc "functional constraints"]
      || [dict size $routed] == 0} {
    return
  }
  set commands [record_constraints $sdc]
  set roles    [port_constraints $commands]
  set clock_ports [dict keys [dict filter $roles script {name value} {dict exists $value clock}]]
  if {[llength $clock_ports] == 0} {
    fault "$sdc puts no clock on a port"
    return
  }

  if {![read_view "timing model $lib" {read_liberty $lib}]} {
    return
  }
  set lib_cell [get_lib_cells -quiet ${::design_name}_${grade}_$corner/$::design_name]
  if {$lib_cell eq ""} {
    fault "$lib has no cell $::design_name"
    return
  }
  set arcs [check_model_arcs $lib_cell $roles $clock_ports]

  # The model alone, with the port loads and the derate of the functional
  # constraints. Its delays are written underated, its checks derated, so
  # that a top applies the same derate to the cell.
  set top $::run_dir/model_top_${grade}_$corner.v
  write_model_top $top
  if {![read_view "model top $top" {read_verilog $top; link_design ${::design_name}_model_top}]} {
    return
  }
  foreach pin [get_pins block/*] {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne [get_property $pin lib_pin_name]} {
      fault "model pin [get_property $pin lib_pin_name] meets port [get_full_name $net] in the model top"
    }
  }
  set derated 0
  foreach words $commands {
    lassign [command_options $words] options objects
    switch [lindex $words 0] {
      create_clock {
        if {[lindex $objects 0] in $clock_ports} {
          set waveform [expr {[dict exists $options -waveform] ? [list -waveform [dict get $options -waveform]] : {}}]
          create_clock -name [dict get $options -name] -period [dict get $options -period] \
            {*}$waveform [get_ports [lindex $objects 0]]
        }
      }
      set_load {
        set_load [lindex $objects 0] [get_ports [lindex $objects 1]]
      }
      set_timing_derate {
        # The memories' own derate names cells that the model top lacks.
        if {[llength $objects] == 1} {
          set_timing_derate {*}[lrange $words 1 end]
          incr derated
        }
      }
    }
  }
  if {[llength [all_clocks]] == 0 || $derated == 0} {
    fault "the functional constraints give the model top no clock or no derate"
    return
  }

  # The grade's functional constraints and the copy that the model and the
  # routed figures were made with must give each clock the same period.
  foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [expr {[$clock period] * 1e12}]
    if {![dict exists $periods $name]} {
      fault "clock $name of $sdc has no period in the routed figures"
    } elseif {abs($period - [dict get $periods $name]) > 0.01} {
      fault [format "clock %s: %.3f ps in %s, %.3f ps in the model constraints" $name $period $sdc \
               [dict get $periods $name]]
    }
  }

  set_propagated_clock [all_clocks]
  set clock  [lindex [all_clocks] 0]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]

  # Figures of the model against the routed block's
  set modelled [port_figures]
  set worst    [dict create]
  set counts   [dict create]
  foreach key [lsort -unique [concat [dict keys $routed] [dict keys $modelled]]] {
    lassign $key name kind rf
    if {![dict exists $modelled $key]} {
      fault "model has no $kind figure for $name ($rf), routed block [format %.2f [dict get $routed $key]] ps"
      continue
    }
    set value [lindex [dict get $modelled $key] 0]
    if {![dict exists $routed $key]} {
      set reason [expr {[dict exists $untimed $name] ? " ([dict get $untimed $name])" : ""}]
      fault "model has a $kind figure for $name ($rf), [format %.2f $value] ps, the routed block none$reason"
      continue
    }
    set difference [expr {$value - [dict get $routed $key]}]
    if {abs($difference) > $::tolerance_ps} {
      fault [format "%s of %s (%s): model %.2f ps, routed block %.2f ps" $kind $name $rf $value [dict get $routed $key]]
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $name $rf]
    }
    dict incr counts $kind
  }
  dict for {name reason} $untimed {
    if {$reason ni {clock held unloaded tied}} {
      fault "port $name has no timing path in the routed block ($reason)"
    }
  }
  if {[dict size $worst] == 0} {
    fault "no model figure was compared"
    return
  }
  puts "Timing model ${grade}_$corner: $arcs arcs;\
        [join [lmap {kind entry} $worst {format "%d %s within %+.2f ps (%s %s)" [dict get $counts $kind] $kind {*}$entry}] {, }];\
        tolerance $::tolerance_ps ps"
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# The abstract is read in OpenROAD, the routed block in the place and route
# tool, the rest in OpenSTA. Each mode's constraints and each corner's
# parasitics get a session of their own, since OpenSTA keeps one of each.
switch -glob $check {
  abstract {
    file delete $run_dir/routed_netlist.txt
    if {[read_routed_def]} {
      check_abstract
      write_routed_netlist $run_dir/routed_netlist.txt
    }
  }
  netlist {
    if {[read_netlist $libs_slow]} {
      check_netlist
    }
  }
  func_* -
  shift {
    if {[read_netlist $libs_slow]} {
      check_constraints $check
    }
  }
  parasitics_* {
    set corner [string range $check 11 end]
    if {[read_netlist [set libs_$corner]]} {
      check_parasitics $corner
    }
  }
  routed_* -
  model_* {
    if {![regexp {^(routed|model)_([0-9]+)_([a-z]+)$} $check -> kind grade corner]
        || ![info exists libs_$corner]} {
      fault "unknown check $check"
    } elseif {$kind eq "routed"} {
      file delete $run_dir/port_timing_${grade}_$corner.txt
      write_routed_figures $grade $corner
    } else {
      check_model $grade $corner
    }
  }
  default {
    fault "unknown check $check"
  }
}

puts "View check $check: $faults faults"
if {$faults > 0} {
  exit 1
}
