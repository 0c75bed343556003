# ==============================================================================
# idle_power.tcl : power of the routed block from a simulated activity
# ==============================================================================

foreach name {TECH_TCL NETLIST DESIGN_NAME SPEF SDC VCD VCD_SCOPE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle_power.tcl: $name is not set"
  }
}
source $::env(TECH_TCL)
set out_dir $::env(OUT_DIR)

# ------------------------------------------------------------------------------
# Typical corner, routed netlist and parasitics
# ------------------------------------------------------------------------------

foreach library $libs_typical {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation > $out_dir/annotation.rpt
report_activity_annotation -report_unannotated > $out_dir/unannotated.rpt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 6 > $out_dir/power.rpt
report_power -digits 9 -format json > $out_dir/power.json
report_power -digits 9 -format json -instances [get_cells *] > $out_dir/instances.json
puts "IDLE POWER DONE"
