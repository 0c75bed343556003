# =============================================================================
# synth.tcl : gatesyn synthesis of a qot block at the slow corner
# =============================================================================

source $env(TECH_TCL)
set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set sources $argv

set_thread_count $env(SYNTH_THREADS)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flip-flops; the macros'
# typical views close the list.
read_liberty -dont_use [concat $dont_use_cells $synth_dont_use_cells] $libs_slow

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] \
                    -capacitance [lindex $wire_rc_signal 1]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Registers keep their names, polarity and duplicates, so that the sign-off's
# register-by-register comparison with the RTL holds.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Choices whose arms agree give that value where a four-state run of the
# gates would else show x (the register read data before the first reset).
set_design_rules -needed_arms

# Cells of every unit carry the unit's path in the flat netlist.
set_keep_hierarchy -all -across

set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_slang -top $top {*}$sources
link_design $top

# Kit cells that the RTL instantiates stay as written: the clock gates and the
# reset bypass selects, which must not merge into the logic they drive.
# Registers have no cell yet, so their names (ending in a tag such as $_DFF_P_)
# are passed over.
set clock_gates {}
set kept_cells  {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_full_name $cell]]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {$master eq $clock_gate_cell} {
    lappend clock_gates $cell
  }
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    lappend kept_cells $cell
  }
}
if {[llength $clock_gates] == 0} {
  error "no instance of $clock_gate_cell in the design"
}
set_dont_touch $kept_cells

read_sdc -read_dir $env(SDC_DIR) $env(SDC_FUNC)
foreach clock {core_clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no clock $clock"
  }
}

# Module of each unit instance, for the count by unit
set unit_module [dict create]
foreach cell [get_cells *] {
  dict set unit_module [get_full_name $cell] [get_property $cell ref_name]
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

report_results                   > $out/results.rpt
report_cell_usage                > $out/cells_by_module.rpt
report_cell_usage -flat          > $out/cells.rpt
report_design_area               > $out/area.rpt
report_estimate -path_count 4    > $out/estimate.rpt
report_checks -path_count 20     > $out/checks.rpt
report_self_check                > $out/self_check.rpt

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

# Flat names begin with the unit's instance, and generate scopes such as
# bank[3] add one level.
proc unit_of {instance} {
  set parts [split [string trimleft $instance \\] .]
  if {[llength $parts] == 1} {
    return $::top
  }
  if {[string match {*\[*\]} [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set netlist [open $out/$top.v r]
set text    [read $netlist]
close $netlist

set cell_area [dict create]
set tally     [dict create]
foreach {line type instance} [regexp -all -inline -line {^\s*(\w+)\s+(\S+)\s*\($} $text] {
  if {![dict exists $cell_area $type]} {
    dict set cell_area $type [get_property [lindex [get_lib_cells */$type] 0] area]
  }
  set unit [unit_of $instance]
  if {![dict exists $tally $unit]} {
    dict set tally $unit [dict create cells 0 registers 0 slvt 0 area 0.0]
  }
  dict set tally $unit cells [expr {[dict get $tally $unit cells] + 1}]
  dict set tally $unit area  [expr {[dict get $tally $unit area] + [dict get $cell_area $type]}]
  if {[string match *_ASAP7_75t_SL $type]} {
    dict set tally $unit slvt [expr {[dict get $tally $unit slvt] + 1}]
  }
  if {[string match DFF* $type]} {
    dict set tally $unit registers [expr {[dict get $tally $unit registers] + 1}]
  }
}

set total [dict create cells 0 registers 0 slvt 0 area 0.0]
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-18s %-16s %8s %10s %8s %10s" unit module cells registers slvt area_um2]
foreach unit [lsort -dictionary [dict keys $tally]] {
  set module $top
  if {[dict exists $unit_module $unit]} {
    regsub {__[0-9a-f]+$} [dict get $unit_module $unit] {} module
  }
  set row [dict get $tally $unit]
  puts $report [format "%-18s %-16s %8d %10d %8d %10.1f" $unit $module \
    [dict get $row cells] [dict get $row registers] [dict get $row slvt] [dict get $row area]]
  foreach field {cells registers slvt area} {
    dict set total $field [expr {[dict get $total $field] + [dict get $row $field]}]
  }
}
puts $report [format "%-18s %-16s %8d %10d %8d %10.1f" total - \
  [dict get $total cells] [dict get $total registers] [dict get $total slvt] [dict get $total area]]
close $report

set share [expr {100.0 * [dict get $total slvt] / [dict get $total cells]}]
puts [format "cells %d, registers %d, area %.1f um2, SLVT share %.2f%%" \
  [dict get $total cells] [dict get $total registers] [dict get $total area] $share]

# The specification allows SLVT on at most 35% of the cells.
if {$share > 35.0} {
  error [format "SLVT share %.2f%% is over 35%%" $share]
}
