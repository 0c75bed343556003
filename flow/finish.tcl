# ==============================================================================
# finish.tcl : fill of the routed block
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
# Filled database
# ------------------------------------------------------------------------------

save_stage filled

if {$violations > 0} {
  utl::error FLW 80 "$violations rule violations after fill; see $layout_dir/final_drc.rpt."
}
