# ==============================================================================
# finish.tcl : fill, final database, netlist, constraints and parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

open_stage route
set ::clock_tree_built 1
read_constraints $func_sdc

# Area before fill
report_utilization

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Rows hold cells of both flavours, and a gap takes a filler of its
# neighbours' implant, so every fill cell goes in with its flavour twins.
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {L SL} {
    regsub {_[A-Z]+$} $cell "_$flavour" twin
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fill_masters $twin
    }
  }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose
check_supply_pins

set_thread_count 8
drt::check_drc -output_file $layout_dir/final_drc.rpt
set channel [open $layout_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Rule check after fill: $violations violations"
set_thread_count 4

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage final

set physical_cells [concat $fill_masters [list $tap_cell]]
write_verilog -remove_cells $physical_cells $layout_dir/final.v
write_sdc -no_timestamp $layout_dir/final.sdc

# The router's patches are gone from the session after extraction, so the
# database and the DEF are written before it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef  $layout_dir/final.spef

puts "Timing at the slow corner, extraction"
puts [timing_summary]

if {$violations > 0} {
  utl::error FLW 80 "$violations rule violations after fill; see $layout_dir/final_drc.rpt."
}
