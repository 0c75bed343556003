# ==============================================================================
# views.tcl : hand-off views of the finished block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set session   [setting SESSION physical]
set views_dir [setting VIEWS_DIR $root_dir/build/views]
set shift_sdc [setting SHIFT_SDC $root_dir/constraints/qot_shift.sdc]
set port_list [setting PORT_LIST $views_dir/ports.txt]
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Cells without signal pins (fill, decap, tap) stay out of the netlist.
proc physical_only_masters {} {
  set masters {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend masters [$master getName]
    }
  }
  return [lsort -unique $masters]
}

# Die size and every port's name, direction and type, for the checks
proc write_port_list {file} {
  set die     [[block] getDieArea]
  set channel [open $file w]
  puts $channel [format "die %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
  foreach name [lsort [lmap bterm [[block] getBTerms] {$bterm getName}]] {
    set bterm [[block] findBTerm $name]
    puts $channel [format "port %-24s %-7s %s" $name [$bterm getIoType] [$bterm getSigType]]
  }
  close $channel
}

# A file of one speed grade, such as FUNC_SDC_1000
proc grade_file {name grade} {
  set file [setting ${name}_$grade ""]
  if {$file eq ""} {
    utl::error FLW 106 "No $name for the $grade MHz grade."
  }
  return $file
}

# One mode's constraints, written flat
proc write_mode_constraints {mode sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  write_sdc -no_timestamp $::views_dir/${::design_name}_$mode.sdc
}

# Commit of the sources, and whether the tree differs from it
proc source_commit {} {
  set commit [exec git -C $::root_dir rev-parse HEAD]
  if {[exec git -C $::root_dir status --porcelain] ne ""} {
    append commit " with uncommitted changes"
  }
  return $commit
}

# What a timing model takes from the memories' typical view, from the notes
# that the routed_ checks leave beside their port figures
proc memory_note {grade corner} {
  set file $::views_dir/run/port_timing_${grade}_$corner.txt
  set ports  {}
  set clocks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      memory_ports      { set ports  [lrange $line 2 end] }
      memory_worst_path { set clocks [lrange $line 1 end] }
    }
  }
  close $channel
  if {[llength $ports]} {
    set note "the figures of [join $ports {, }], whose paths meet a memory, are estimates"
  } else {
    set note "no port has a path to or from a memory"
  }
  if {[llength $clocks]} {
    append note "; the worst internal path of [join $clocks { and }] passes a memory, so the\
                 minimum period is an estimate"
  } else {
    append note ", and the worst internal path of each clock, which sets the minimum period,\
                 passes none"
  }
  if {[llength $ports] == 0 && [llength $clocks] == 0} {
    append note ", so no figure rests on it"
  }
  return $note
}

# Period of a clock in written constraints, in ps as the cell libraries give
# time
proc clock_period {sdc clock} {
  set channel [open $sdc]
  set text    [read $channel]
  close $channel
  if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> period]} {
    utl::error FLW 107 "$sdc creates no clock $clock."
  }
  return $period
}

# Short manifest of the views, written once every check has passed
proc write_manifest {file} {
  set design  $::design_name
  set corners [setting VIEW_CORNERS {slow typical fast}]
  set grades  [setting VIEW_GRADES {1000 850}]
  set rows    [list [list $design.gds "layout (GDSII)" all all] \
                    [list $design.lef "abstract (LEF)" all all] \
                    [list $design.v "netlist (Verilog)" all all]]
  foreach grade $grades {
    foreach corner $corners {
      lappend rows [list ${design}_${grade}_$corner.lib "timing model (Liberty)" $grade $corner]
    }
  }
  foreach corner $corners {
    lappend rows [list ${design}_$corner.spef "parasitics (SPEF)" all $corner]
  }
  foreach grade $grades {
    lappend rows [list ${design}_func_$grade.sdc "constraints (SDC)" $grade func]
  }
  lappend rows [list ${design}_shift.sdc "constraints (SDC)" all shift]

  set width   [tcl::mathfunc::max 20 {*}[lmap row $rows {string length [lindex $row 0]}]]
  set layout  "%-${width}s  %-24s  %-5s  %-11s  %s"
  set ruler   [format $layout [string repeat = $width] [string repeat = 24] [string repeat = 5] [string repeat = 11] \
                 [string repeat = 64]]
  set table   [list $ruler [format $layout File View Grade "Corner/mode" sha256] $ruler]
  foreach row $rows {
    lassign $row name view grade scope
    if {![file isfile $::views_dir/$name]} {
      utl::error FLW 101 "View $::views_dir/$name is missing."
    }
    lappend table [format $layout $name $view $grade $scope [lindex [exec sha256sum $::views_dir/$name] 0]]
  }
  lappend table $ruler

  set period_layout "%-5s  %-15s  %s"
  set period_ruler  [format $period_layout [string repeat = 5] [string repeat = 15] [string repeat = 40]]
  set periods [list $period_ruler [format $period_layout Grade "core_clk period" Files] $period_ruler]
  foreach grade $grades {
    set period [clock_period $::views_dir/${design}_func_$grade.sdc core_clk]
    lappend periods [format $period_layout $grade [format "%g ps" $period] \
                       "${design}_func_$grade.sdc, ${design}_${grade}_*.lib"]
  }
  lappend periods $period_ruler

  set notes {}
  foreach grade $grades {
    foreach corner $corners {
      if {$corner eq "typical"} {
        lappend notes "* ${design}_${grade}_$corner.lib: the memories' own corner."
      } else {
        lappend notes "* ${design}_${grade}_$corner.lib: [memory_note $grade $corner]."
      }
    }
  }

  if {[llength $grades] > 1} {
    set grade_text "The one database is signed off at each speed grade below. The grades differ
in the core clock's period, and in the bound on the asynchronous reset
inputs that follows it, so each has its own functional constraints and
timing models."
  } else {
    set grade_text "The database is signed off at the one speed grade below, with the
functional constraints and timing models of that grade."
  }

  set text [subst {Hand-off views of $design
[string repeat = [string length "Hand-off views of $design"]]

Generated by flow/views.tcl (make views) from the signed-off database
final.odb and its final.gds, at commit [source_commit].
Every view was read back against the routed block by flow/views_check.tcl,
and the port figures of each timing model matched the routed block's at its
grade and corner. The logs are in run/.

Files
-----

The files of the hand-off are listed below. A file of grade "all" serves
every speed grade.

[join $table \n]

Speed grades
------------

$grade_text

[join $periods \n]

Corners
-------

The slow, typical and fast corners use the cells' SS, TT and FF libraries.
The platform's extraction rules hold one RC model, so the three SPEF files
are one extraction, made with the cut resistances of the technology set-up.

Memory models
-------------

The memories [join $::macro_cells { and }] have one Liberty view, at the
typical corner (0.7 V, 25 C), which serves every corner. A figure that rests
on it at another corner is an estimate:

[join $notes \n]
* ${design}_func_*.sdc and ${design}_shift.sdc give the memories a wider
  derate than the cells at every corner, for this reason.

Use
---

Every arc of the timing models is related to the clock port. Clock to output
delays are written without the derate and timing checks with it, so a top
applies the derate of its grade's ${design}_func_*.sdc to the cell and adds
its own clock uncertainty. The models were written without the input driving
cell, and have no arc on the ports that the functional mode holds by case
analysis.

The asynchronous resets [join $::asynchronous_ports { and }] have setup arcs against
the clock port, less the clock's insertion delay, and no hold arc. The bound
that the functional constraints put on them, a maximum delay that ignores
clock latency, is not in the models, so a top sets its own.
}]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ------------------------------------------------------------------------------

switch -glob $session {
  manifest {
    write_manifest $views_dir/manifest.rst
    exit
  }
  physical {
    open_stage final
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

    set physical_masters [physical_only_masters]
    puts "Left out of the netlist: [join $physical_masters {, }]"
    write_verilog -remove_cells $physical_masters $views_dir/$design_name.v

    write_port_list $port_list
    exit
  }
  parasitics {
    read_physical_views
    read_def $layout_dir/final.def

    # The technology LEF gives the cuts no resistance, so they take the
    # set-up's values, in ohms.
    foreach {via resistance} $via_rc {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
    }

    # The platform's rules hold one model, so every corner gets this file.
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set corners [setting VIEW_CORNERS {slow typical fast}]
    write_spef $views_dir/${design_name}_[lindex $corners 0].spef
    foreach corner [lrange $corners 1 end] {
      file copy -force $views_dir/${design_name}_[lindex $corners 0].spef $views_dir/${design_name}_$corner.spef
    }
    exit
  }
  func_* -
  shift {
    # The port budgets take their reference pin from the extracted clock
    # arrivals, so every corner and its parasitics are loaded. The pin is
    # the register nearest the mean arrival at all corners at once.
    set corners [setting VIEW_CORNERS {slow typical fast}]
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [set libs_$corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_physical_views
    read_def $layout_dir/final.def
    foreach corner $corners {
      read_spef -corner $corner $views_dir/${design_name}_$corner.spef
    }
    if {$session eq "shift"} {
      write_mode_constraints shift $shift_sdc
    } else {
      write_mode_constraints $session [grade_file FUNC_SDC [string range $session 5 end]]
    }
    exit
  }
  default {
    if {![regexp {^([0-9]+)_([a-z]+)$} $session -> grade corner] || ![info exists libs_$corner]} {
      utl::error FLW 100 "Unknown view session $session."
    }
    set libraries [set libs_$corner]
  }
}

# ------------------------------------------------------------------------------
# Timing model at one grade and corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output. The constraints have no driving cell, whose
# delay would otherwise enter every arc. The parasitics are those of the
# parasitics session, since the router's own extraction gives about 10% more
# wire capacitance than the sign-off's.
foreach lib $libraries {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints [grade_file MODEL_SDC $grade]
read_spef $views_dir/${design_name}_$corner.spef

puts "Timing at the $corner corner, $grade MHz grade, extraction"
puts [timing_summary]
report_worst_slack -min

write_timing_model -library_name ${design_name}_$session -cell_name $design_name \
  $views_dir/${design_name}_$session.lib
