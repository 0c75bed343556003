# ==============================================================================
# workload_power.tcl : stage netlist and workload power of a stage
# ==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [setting THREADS 4]

foreach name {SESSION STAGE OUT_DIR} {
  if {[setting $name ""] eq ""} {
    utl::error FLW 200 "workload_power.tcl: $name is not set."
  }
}
set stage   $::env(STAGE)
set out_dir $::env(OUT_DIR)

# ------------------------------------------------------------------------------
# Netlist of the stage
# ------------------------------------------------------------------------------

# Masters without signal pins (fill, decap and tap cells of either flavour)
# stay out, as in final.v.
if {$::env(SESSION) eq "netlist"} {
  read_db $layout_dir/$stage.odb
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
      if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/netlist.v
  puts "WORKLOAD NETLIST DONE"
  exit
}

foreach name {PARASITICS SAIF SAIF_SCOPE} {
  if {[setting $name ""] eq ""} {
    utl::error FLW 201 "workload_power.tcl: $name is not set."
  }
}

# ------------------------------------------------------------------------------
# Typical corner and constraints
# ------------------------------------------------------------------------------

foreach library $libs_typical {
  read_liberty $library
}
read_db $layout_dir/$stage.odb

# Clocks are propagated once the stage holds a tree.
set ::clock_tree_built [setting CLOCK_TREE 1]
read_constraints $func_sdc

# The generated clocks are deleted, since the analysis prices the source pin
# of one by propagation through its clock gate and ignores the dumped
# toggles there. On the divided register clock that gave 1.5 transitions a
# core cycle, not 1.0, and a third more power in its tree.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    puts "Generated clock [get_full_name $clock] deleted"
    delete_generated_clock $clock
  }
}

# ------------------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------------------

set_parasitic_estimates
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extraction {
    read_reference_parasitics $out_dir/$stage.spef
  }
  default {
    utl::error FLW 202 "Unknown parasitics $::env(PARASITICS)."
  }
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $out_dir/annotation.rpt
report_activity_annotation -report_unannotated > $out_dir/unannotated.rpt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 6 > $out_dir/power.rpt
report_power -digits 9 -format json > $out_dir/power.json
report_power -digits 9 -format json -instances [get_cells *] > $out_dir/instances.json
puts "WORKLOAD POWER DONE"
