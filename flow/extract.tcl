# ==============================================================================
# extract.tcl : OpenROAD extraction of a routed DEF to SPEF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set def_file  [setting EXTRACT_DEF  ""]
set spef_file [setting EXTRACT_SPEF ""]
if {![file isfile $def_file]} {
  utl::error FLW 110 "No DEF '$def_file' to extract."
}
if {$spef_file eq ""} {
  utl::error FLW 111 "EXTRACT_SPEF names no file."
}

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

read_physical_views
read_def $def_file

# The technology LEF gives the cuts no resistance, so they take the set-up's
# values, in ohms.
foreach {via resistance} $via_rc {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set start [clock milliseconds]
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts [format "Extraction: %s, %.1f s" $spef_file [expr {([clock milliseconds] - $start) / 1000.0}]]
