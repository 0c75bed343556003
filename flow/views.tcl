# ==============================================================================
# views.tcl : hand-off views of the finished block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set session   [setting SESSION physical]
set views_dir [setting VIEWS_DIR $root_dir/build/views]
set shift_sdc [setting SHIFT_SDC $root_dir/constraints/qot_shift.sdc]
set model_sdc [setting MODEL_SDC ""]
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

# One mode's constraints, written flat
proc write_mode_constraints {mode sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  write_sdc -no_timestamp $::views_dir/${::design_name}_$mode.sdc
}

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

switch $session {
  physical {
    open_stage final
    write_mode_constraints func $func_sdc

    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

    set physical_masters [physical_only_masters]
    puts "Left out of the netlist: [join $physical_masters {, }]"
    write_verilog -remove_cells $physical_masters $views_dir/$design_name.v

    write_port_list $port_list
    exit
  }
  shift {
    open_stage final
    write_mode_constraints shift $shift_sdc
    exit
  }
  slow    { set libraries $libs_slow }
  typical { set libraries $libs_typical }
  fast    { set libraries $libs_fast }
  default { utl::error FLW 100 "Unknown view session $session." }
}

# ------------------------------------------------------------------------------
# Timing model and parasitics at one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output. The constraints have no driving cell, whose
# delay would otherwise enter every arc.
foreach lib $libraries {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints $model_sdc

# The platform's rules hold one model, so every corner gets the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_name}_$session.spef
read_spef  $views_dir/${design_name}_$session.spef

puts "Timing at the $session corner, extraction"
puts [timing_summary]
report_worst_slack -min

write_timing_model -library_name ${design_name}_$session -cell_name $design_name \
  $views_dir/${design_name}_$session.lib
