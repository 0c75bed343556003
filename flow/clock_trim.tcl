# ==============================================================================
# clock_trim.tcl : insertion delay trim on the extracted routed block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $root_dir scripts clock_report.tcl]
source [file join [file dirname [info script]] latency.tcl]
set_thread_count 4

# ------------------------------------------------------------------------------
# Design at the slow corner, extracted
# ------------------------------------------------------------------------------

# One corner, so that axi_clk takes its own corner's latency up to the gate
open_stage filled
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitic_estimates
read_reference_parasitics $layout_dir/trim.spef

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

set core_clock   core_clk
set axi_clock    axi_clk
set core_latency [dict get $insertion_targets $core_clock]
set axi_latency  [dict get $insertion_targets $axi_clock]

# Nominal arrivals, without the OCV derates. The core clock first, since the
# trunk carries both.
unset_timing_derate
set axi_gate_name [get_full_name [get_cells -of_objects [get_property [get_clocks $axi_clock] sources]]]
set mean_cells [concat [trunk_cells] [axi_cells $axi_gate_name 1] [list [[block] findInst $axi_gate_name]]]
trim_spread $core_clock $mean_cells
trim_spread $axi_clock  $mean_cells
trim_latency $core_clock $core_latency [trunk_cells]
trim_latency $axi_clock  $axi_latency  [axi_cells $axi_gate_name 1]

# The mean trim of axi_clk reaches into its tree, so the spread is narrowed
# once more.
trim_spread $core_clock $mean_cells
trim_spread $axi_clock  $mean_cells

puts "Clock latency at the slow corner after the trim, extraction, without derates"
puts [format "  %-10s %8.1f ps, target %6.1f ps" $core_clock [sink_mean $core_clock] $core_latency]
puts [format "  %-10s %8.1f ps, target %6.1f ps" $axi_clock  [sink_mean $axi_clock]  $axi_latency]

# The limit is on skew with OCV, which the nominal spread leaves up to 2 ps
# off, since the sinks with the extreme late and early arrivals need not be
# the nominal ones. The last trim works on that figure, with the derates.
# The trim may move a mean, which the mean trim then brings back, and the
# skew is narrowed once more.
foreach pass {1 2} {
  read_constraints $func_sdc
  trim_ocv_skew $core_clock $mean_cells
  trim_ocv_skew $axi_clock  $mean_cells
  unset_timing_derate
  trim_latency $core_clock $core_latency [trunk_cells]
  trim_latency $axi_clock  $axi_latency  [axi_cells $axi_gate_name 1]
}
read_constraints $func_sdc
puts [format "Skew with OCV after the trims: %s %.1f ps, %s %.1f ps" \
        $core_clock [lindex [ocv_skew $core_clock] 0] $axi_clock [lindex [ocv_skew $axi_clock] 0]]
unset_timing_derate

puts "Clock latency at the slow corner after the skew trim, extraction, without derates"
puts [format "  %-10s %8.1f ps, target %6.1f ps" $core_clock [sink_mean $core_clock] $core_latency]
puts [format "  %-10s %8.1f ps, target %6.1f ps" $axi_clock  [sink_mean $axi_clock]  $axi_latency]

save_stage trimmed
