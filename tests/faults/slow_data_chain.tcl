# ==============================================================================
# slow_data_chain.tcl : deliberate test bug, a delay chain ahead of a data pin
# ==============================================================================

# Plants a setup miss in a copy of the tree's database (cts.odb) that repair
# at global route cannot mend: delay buffers, marked don't-touch with their
# nets, go one after another ahead of the data pin of the register that ends
# the worst core_clk path, until that path's slack lies below PLANT_SLACK.
# Set below minus the period, the chain alone outlasts the cycle, so no
# repair of the logic ahead of it can meet setup. Hold at that pin only
# gains.

source flow/common.tcl

# The database is overwritten in place, so a stage folder is refused.
if {[llength [glob -nocomplain -directory $layout_dir *.stamp]] > 0} {
  utl::error FLW 142 "$layout_dir is a stage folder; plant only in a copy of cts.odb."
}

set slack_target [setting PLANT_SLACK -1100.0]
set clock_name   core_clk
set delay_buffer HB4xp67_ASAP7_75t_L
set max_stages   100
set path_tries   50

# ------------------------------------------------------------------------------
# Tree's database at the slow corner, placement estimates
# ------------------------------------------------------------------------------

read_slow_libraries
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_thread_count 4
set_parasitic_estimates
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc worst_slack_of {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------------------
# Data pin that ends the worst core_clk path at a register
# ------------------------------------------------------------------------------

set setup_before [worst_slack_of]
set endpoint ""
foreach path [find_timing_paths -path_delay max -path_group $clock_name -group_path_count $path_tries \
                -endpoint_path_count 1 -sort_by_slack] {
  set name  [get_full_name [get_property $path endpoint]]
  set slash [string last / $name]
  if {$slash < 0} {
    continue
  }
  set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![is_register [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set endpoint [get_pins $name]
  break
}
if {$endpoint eq ""} {
  utl::error FLW 143 "None of the $path_tries worst $clock_name paths ends at a register's data pin."
}
puts [format "slow_data_chain: path to %s, %.1f ps" [get_full_name $endpoint] [worst_slack_of -to $endpoint]]

# ------------------------------------------------------------------------------
# Delay stages ahead of it
# ------------------------------------------------------------------------------

lassign [$iterm getAvgXY] found x y
if {!$found} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set location [list [microns $x] [microns $y]]

set stages {}
while {[worst_slack_of -to $endpoint] >= $slack_target} {
  if {[llength $stages] >= $max_stages} {
    utl::error FLW 144 "$max_stages delay stages leave the path to [get_full_name $endpoint] at\
      [format %.1f [worst_slack_of -to $endpoint]] ps, not below $slack_target ps."
  }
  lappend stages [insert_buffer -buffer_cell $delay_buffer -load_pins $endpoint -location $location \
                    -buffer_name plant_data_chain -net_name plant_data_chain]
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose

foreach buffer $stages {
  $buffer setDoNotTouch 1
  foreach buffer_iterm [$buffer getITerms] {
    set net [$buffer_iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
write_db $layout_dir/cts.odb

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "slow_data_chain: %d stages of %s ahead of %s, path slack %.1f ps" [llength $stages] \
        $delay_buffer [get_full_name $endpoint] [worst_slack_of -to $endpoint]]
puts [format "slow_data_chain: slow corner, placement estimates, worst setup slack %.1f ps before, %.1f ps after" \
        $setup_before [worst_slack_of]]
