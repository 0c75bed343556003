# =============================================================================
# layout_hooks.tcl : router commands of its own for the layout stages
# =============================================================================

# The stages call these through run_hook (flow/common.tcl); another router
# leaves them out or gives its own.

# Power aims of placement and repair
# The router plays the locked workload's ports through the netlist, so that
# placement and repair price its power. At a price of 1, 1% of power is worth
# 1% of area, and placement lines the registers up by their gate.
proc hook_power_aims {} {
  set vcd [setting POWER_TEST_VCD ""]
  if {![file isfile $vcd]} {
    utl::error FLW 120 "No workload VCD '$vcd' for the power aims."
  }
  set_power_test -input_vcd $vcd -scope [setting POWER_TEST_SCOPE qot_tb/dut]
  set_opt_config -area_per_power 1
}
