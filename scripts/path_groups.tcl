# ==============================================================================
# path_groups.tcl : worst routed path of each path group
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting THREADS 4]

set corner    [setting CORNER slow]
set database  [setting DATABASE $layout_dir/final.odb]
set spef      [setting SPEF $layout_dir/final.$corner.spef]
set paths_dir [setting PATHS_DIR $layout_dir/paths]

# Setup is judged at the slow corner and hold at the fast one.
switch $corner {
  slow    { set libraries $libs_slow; set check setup; set delay max }
  fast    { set libraries $libs_fast; set check hold;  set delay min }
  default { utl::error FLW 120 "Unknown corner '$corner'; the groups are timed at slow or fast." }
}
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    utl::error FLW 121 "Missing input $file."
  }
}
file mkdir $paths_dir

# ------------------------------------------------------------------------------
# Design at one corner, with extraction
# ------------------------------------------------------------------------------

foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $spef

# Drivers without parasitics are accepted only on nets that reach no load
# (unused macro read bits, adder carries, and the unread address inputs,
# which have no wire to extract); any other means a SPEF that does not fit
# the database.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 122 "No annotation summary after reading $spef."
}
set open_drivers 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 123 "Unannotated driver $name is not a pin or port of the design."
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr open_drivers
  }
}
if {$partial > 0 || $unannotated != $open_drivers} {
  utl::error FLW 124 "$spef leaves [expr {$unannotated - $open_drivers}] loaded drivers and $partial drivers\
    in part without parasitics."
}
puts "Parasitics: $spef, $unannotated unannotated drivers, all on nets without loads"

# ------------------------------------------------------------------------------
# Start and end sets
# ------------------------------------------------------------------------------

set axi_flop_names [dict create]
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_flop_names [get_full_name $cell] 1
}
set macros     {}
set core_flops {}
set axi_flops  {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] in $macro_cells} {
    lappend macros $cell
  } elseif {[dict exists $axi_flop_names [get_full_name $cell]]} {
    lappend axi_flops $cell
  } else {
    lappend core_flops $cell
  }
}
if {[llength $macros] == 0 || [llength $core_flops] == 0 || [llength $axi_flops] == 0} {
  utl::error FLW 125 "Registers by kind: [llength $macros] macros, [llength $core_flops] core_clk flops,\
    [llength $axi_flops] axi_clk flops; each must be found."
}

set core_clock_pins  [get_pins -of_objects $core_flops -filter "is_clock == 1"]
set core_data_pins   [get_pins -of_objects $core_flops -filter "direction == input && is_clock == 0"]
set axi_clock_pins   [get_pins -of_objects $axi_flops  -filter "is_clock == 1"]
set axi_data_pins    [get_pins -of_objects $axi_flops  -filter "direction == input && is_clock == 0"]
set macro_clock_pins [get_pins -of_objects $macros     -filter "is_clock == 1"]
set macro_data_pins  [get_pins -of_objects $macros     -filter "direction == input && is_clock == 0"]

# Clock gate enables, by the clock at the gate
set core_gate_enables {}
set axi_gate_enables  {}
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  set clock_pin [get_pins -of_objects $gate -filter "is_clock == 1"]
  set enables   {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"] {
    if {[string match */ENA [get_full_name $pin]]} {
      lappend enables $pin
    }
  }
  set clocks    [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  if {"axi_clk" in $clocks} {
    lappend axi_gate_enables {*}$enables
  } elseif {"core_clk" in $clocks} {
    lappend core_gate_enables {*}$enables
  } else {
    utl::error FLW 140 "Clock gate [get_full_name $gate] has neither core_clk nor axi_clk at its clock pin."
  }
}
if {[llength $core_gate_enables] == 0} {
  utl::error FLW 141 "No clock gate on core_clk found."
}

set event_inputs [get_ports -filter "direction == input" {enq_* deq_*}]
set stream_input [get_ports tlm_ready]
set axi_inputs   [get_ports -filter "direction == input" s_axi_*]
set test_inputs  [get_ports -filter "direction == input" {scan_* test_mode}]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]
set core_outputs {}
foreach port [all_outputs] {
  if {![string match s_axi_* [get_full_name $port]]} {
    lappend core_outputs $port
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Name, capture clock and the path filter. The capture clock is the path
# group, as in the stage reports, so each clock's worst path must fall in
# one of its groups.
set groups [list \
  event_inputs    core_clk [list -from $event_inputs] \
  stream_input    core_clk [list -from $stream_input] \
  test_inputs     core_clk [list -from $test_inputs] \
  core_to_core    core_clk [list -from $core_clock_pins -to $core_data_pins] \
  gate_enable     core_clk [list -to $core_gate_enables] \
  core_to_macro   core_clk [list -from $core_clock_pins -to $macro_data_pins] \
  macro_to_core   core_clk [list -from $macro_clock_pins] \
  core_to_outputs core_clk [list -from $core_clock_pins -to $core_outputs] \
  axi_clk         axi_clk  [list -from [concat $axi_clock_pins $axi_inputs] -to [concat $axi_data_pins $axi_outputs]] \
  axi_gate_enable axi_clk  [list -to $axi_gate_enables] \
  core_to_axi     axi_clk  [list -from [get_clocks core_clk]] \
  axi_to_core     core_clk [list -from [get_clocks axi_clk]] \
]

# The clock latencies and reconvergence credit as the full report prints
# them, launch first.
proc report_clock_terms {text} {
  set latencies [regexp -all -inline -line {^\s+([-\d.]+)\s+[-\d.]+\s+clock network delay \((?:propagated|ideal)\)} $text]
  set credit    [regexp -inline -line {^\s+([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text]
  if {[llength $latencies] != 4 || [llength $credit] != 2} {
    utl::error FLW 126 "The path report lacks its clock network delays or reconvergence line."
  }
  return [list [lindex $latencies 1] [lindex $latencies 3] [lindex $credit 1]]
}

proc point_cell {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

set report_file $paths_dir/paths.$corner.rpt
set channel [open $report_file w]
puts $channel "Worst $check path of each group, $corner corner, extracted parasitics"
puts $channel "Database $database"
puts $channel "Parasitics $spef\n"

set found   {}
set missing {}
foreach {name clock filter} $groups {
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1 \
               -endpoint_path_count 1 {*}$filter]
  if {[llength $paths] == 0} {
    puts "PATH group=$name check=$check corner=$corner MISSING"
    lappend missing $name
    continue
  }
  set path        [lindex $paths 0]
  set slack       [get_property $path slack]
  set arrival     [get_property $path arrival]
  set required    [get_property $path required]
  set start       [get_full_name [get_property $path startpoint]]
  set end         [get_full_name [get_property $path endpoint]]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock   [get_full_name [get_property $path endpoint_clock]]
  if {$end_clock ne $clock} {
    utl::error FLW 127 "Group $name found a path captured by $end_clock, not $clock."
  }

  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $clock -group_path_count 1 -endpoint_path_count 1 \
      {*}$filter -fields {slew cap fanout} -digits 1
  }
  if {![regexp -line {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> report_slack]
      || abs($report_slack - $slack) > 0.06} {
    utl::error FLW 128 "The report of group $name does not show the path found ([format %.1f $slack] ps)."
  }
  lassign [report_clock_terms $text] launch capture credit
  set skew [expr {$capture - $launch}]

  set record [format "PATH group=%s check=%s corner=%s slack_ps=%.1f arrival_ps=%.1f required_ps=%.1f\
    launch_latency_ps=%.1f capture_latency_ps=%.1f skew_ps=%.1f crpr_ps=%.1f launch_clock=%s capture_clock=%s\
    start=%s end=%s" $name $check $corner $slack $arrival $required $launch $capture $skew $credit \
    $start_clock $end_clock $start $end]
  puts $record
  lappend found $name $clock $slack

  puts $channel [string repeat = 78]
  puts $channel "Group $name, $check, $corner corner"
  puts $channel [string repeat = 78]
  puts $channel $record\n
  puts $channel [format "  %-22s %s (%s)" Startpoint $start $start_clock]
  puts $channel [format "  %-22s %s (%s)" Endpoint $end $end_clock]
  puts $channel [format "  %-22s %8.1f ps" Slack $slack]
  puts $channel [format "  %-22s %8.1f ps" "Data arrival" $arrival]
  puts $channel [format "  %-22s %8.1f ps" "Data required" $required]
  puts $channel [format "  %-22s %8.1f ps" "Launch clock latency" $launch]
  puts $channel [format "  %-22s %8.1f ps" "Capture clock latency" $capture]
  puts $channel [format "  %-22s %8.1f ps" "Clock skew" $skew]
  puts $channel [format "  %-22s %8.1f ps\n" "Reconvergence credit" $credit]

  # Every pin of the data path with its arrival, so that wire and cell
  # delays can be told apart. The points leave out the launch edge when it
  # is a later cycle (core_clk into axi_clk), so it is added back here.
  set points [get_property $path points]
  set offset [expr {$arrival - [get_property [lindex $points end] arrival]}]
  if {![regexp -line {^\s+[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text -> launch_edge]} {
    utl::error FLW 132 "The path report of group $name lacks its launch edge."
  }
  if {abs($offset) > 0.06 && abs($offset - $launch_edge) > 0.06} {
    utl::error FLW 133 "Group $name: the path points are [format %.1f $offset] ps off its arrival."
  }
  puts $channel "Stages"
  puts $channel [format "  %9s  %-6s %-28s %s" arrival role cell pin]
  foreach point $points {
    set pin [get_property $point pin]
    set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
    if {[get_property $pin is_port]} {
      set role [expr {$role eq "driver" ? "load" : "driver"}]
    }
    puts $channel [format "  %9.1f  %-6s %-28s %s" [expr {[get_property $point arrival] + $offset}] $role \
                     [point_cell $pin] [get_full_name $pin]]
  }
  puts $channel "\nPath\n$text"
}

# ------------------------------------------------------------------------------
# Worst path of each clock
# ------------------------------------------------------------------------------

# The stage report's worst slack of a clock must be one group's worst.
set uncovered {}
foreach clock {core_clk axi_clk} {
  set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
  if {[llength $worst] == 0} {
    utl::error FLW 129 "No $check path is captured by $clock."
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set holder none
  foreach {name group_clock slack} $found {
    if {$group_clock eq $clock && abs($slack - $worst_slack) < 0.01} {
      set holder $name
    }
  }
  set line [format "WORST clock=%s check=%s corner=%s slack_ps=%.1f group=%s start=%s end=%s" $clock $check \
              $corner $worst_slack $holder [get_full_name [get_property [lindex $worst 0] startpoint]] \
              [get_full_name [get_property [lindex $worst 0] endpoint]]]
  puts $line
  puts $channel $line
  if {$holder eq "none"} {
    lappend uncovered $clock
  }
}
close $channel
puts "Report: $report_file"

if {[llength $missing] > 0} {
  utl::error FLW 130 "No $check path found in group(s): [join $missing {, }]."
}
if {[llength $uncovered] > 0} {
  utl::error FLW 131 "The worst $check path of [join $uncovered { and }] lies in no group."
}
