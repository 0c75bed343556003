# ==============================================================================
# report.tcl : timing and clocks of one stage at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $root_dir scripts clock_report.tcl]
set_thread_count 4

set stage  [setting STAGE  route]
set corner [setting CORNER slow]

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# One corner a session, because a session with both gives the divided clock
# the slow corner's latency up to its gate at the fast corner too.
switch $corner {
  slow    { set libraries $libs_slow }
  fast    { set libraries $libs_fast }
  typical { set libraries $libs_typical }
  default { utl::error FLW 90 "Unknown corner $corner." }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitic_estimates

switch $stage {
  cts {
    set parasitics "placement estimates"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    set parasitics "global route estimates"
    estimate_parasitics -global_routing
  }
  default {
    set parasitics "extraction"
    read_reference_parasitics $layout_dir/$stage.$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc hold_summary {} {
  set lines {}
  foreach clock [lsort [clock_names]] {
    set failing [find_timing_paths -path_delay min -path_group $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set worst   [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
    set wns     [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns     0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend lines [format "  %-10s worst slack %9.1f ps  total negative slack %11.1f ps  failing endpoints %6d" \
                     $clock $wns $tns [llength $failing]]
  }
  return [join $lines \n]
}

set report_file $layout_dir/$stage.$corner.rpt
set setup [timing_summary]
set hold  [hold_summary]

set channel [open $report_file w]
puts $channel "Stage $stage, $corner corner, $parasitics\n"
puts $channel "Setup\n$setup\n\nHold\n$hold\n"
foreach {check delay} {setup max hold min} {
  with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew input_pins} -digits 1
  }
  puts $channel "Worst $check paths\n$paths"
}
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[string trim $limits] eq ""} {
  set limits "  none violated"
}
puts $channel "Electrical limits\n$limits"
close $channel

puts "Stage $stage, $corner corner, $parasitics"
puts "Setup\n$setup"
puts "Hold\n$hold"
foreach clock [lsort [clock_names]] {
  set worst_setup [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set worst_hold  [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  puts "FIGURE setup_slack_${clock}_${corner}_ps [format %.1f [get_property [lindex $worst_setup 0] slack]]"
  puts "FIGURE hold_slack_${clock}_${corner}_ps [format %.1f [get_property [lindex $worst_hold 0] slack]]"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The insertion delay and skew targets hold at the slow corner.
set misses [clock_report $layout_dir/$stage.$corner.clocks.rpt $corner [expr {$corner eq "slow"}]]
puts "Clock report: $layout_dir/$stage.$corner.clocks.rpt, $misses misses"
if {$misses > 0 && [setting CLOCK_CHECK 0]} {
  utl::error FLW 91 "The clocks miss $misses targets."
}
