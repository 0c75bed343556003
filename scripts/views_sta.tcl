# ==============================================================================
# views_sta.tcl : worst slack of the hand-off views in OpenSTA
# ==============================================================================

# Each mode and corner is timed in a session of its own, as a chip team reads
# the views: netlist, one corner's SPEF and one mode's SDC, nothing else. The
# functional mode takes the SDC of the speed grade in VIEW_GRADE.
# Every result is one line
#   views_sta MODE CORNER setup|hold SLACK_NS
# and a session that cannot time gives
#   views_sta MODE CORNER error MESSAGE

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views_dir   [setting VIEWS_DIR build/views]
set grade       [setting VIEW_GRADE ""]
set tech_file   [setting TECH_TCL build/tech/tech.tcl]
set modes       [setting VIEW_MODES {func shift}]
set corners     [setting VIEW_CORNERS {slow typical fast}]
set report_dir  [setting REPORT_DIR ""]
set threads     [setting THREADS 4]
set design_name [setting DESIGN_NAME qot]

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Without MODE and CORNER this is the driver, which starts one session of
# the timer on this script for each pair and passes on its result lines.
if {[setting MODE ""] eq "" || [setting CORNER ""] eq ""} {
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(MODE)   $mode
      set ::env(CORNER) $corner
      set status [catch {exec [info nameofexecutable] -threads $threads -no_init -no_splash -exit \
                           [info script] 2>@1} output]
      set results [regexp -all -inline -line "^views_sta $mode $corner \\S+ .*\$" $output]
      set checks  [lmap line $results {lindex $line 3}]
      foreach line $results {
        puts $line
      }
      if {$status || "error" in $checks || "setup" ni $checks || "hold" ni $checks} {
        if {"error" ni $checks} {
          set last [lindex [split [string trim $output] \n] end]
          puts "views_sta $mode $corner error session ended without both slacks: $last"
        }
        set failed 1
      }
    }
  }
  exit $failed
}

set mode   $env(MODE)
set corner $env(CORNER)

proc stop {message} {
  puts "views_sta $::mode $::corner error $message"
  exit 1
}

# Runs a reader; an error or a warning from it stops the session.
proc read_step {description script} {
  sta::redirect_string_begin
  set failed   [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    stop "$description: $error"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    stop "$description: [lindex $warnings 0] ([llength $warnings] messages)"
  }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {[catch {source $tech_file} error]} {
  stop "technology set-up $tech_file: $error"
}
if {![info exists libs_$corner]} {
  stop "no libraries for corner $corner in $tech_file"
}
if {$mode eq "func" && $grade eq ""} {
  stop "no VIEW_GRADE for the functional constraints"
}
set netlist $views_dir/$design_name.v
set sdc     $views_dir/${design_name}_[expr {$mode eq "func" ? "func_$grade" : $mode}].sdc
set spef    $views_dir/${design_name}_$corner.spef
foreach file [list $netlist $sdc $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "view $file is missing or empty"
  }
}

# The cell libraries warn of timing groups on output ports, which are no
# fault of the views.
suppress_msg 1212
foreach lib [set libs_$corner] {
  read_step "library $lib" {read_liberty $lib}
}
read_step "netlist $netlist" {read_verilog $netlist}
read_step "link" {link_design $design_name}
read_step "constraints $sdc" {read_sdc $sdc}
read_step "parasitics $spef" {read_spef $spef}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver without parasitics is allowed only where nothing loads it
# (unused outputs of cells and memories, unused input ports).
sta::redirect_string_begin
set failed     [catch {report_parasitic_annotation -report_unannotated} error]
set annotation [sta::redirect_string_end]
if {$failed} {
  stop "annotation report: $error"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "the annotation report has no counts"
}
if {$partial > 0} {
  stop "$partial drivers are partly annotated"
}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found } $line] || [string trim $line] eq ""} {
    continue
  }
  incr listed
  set name   [string map {\\ {}} [string trim $line]]
  if {[set driver [get_pins -quiet $name]] ne ""} {
    set nets [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name is not in the netlist"
  }
  foreach net $nets {
    if {$net in {"" NULL}} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        stop "net [get_full_name $net] has loads and no parasitics"
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        stop "net [get_full_name $net] drives an output and has no parasitics"
      }
    }
  }
}
if {$listed != $unannotated} {
  stop "read $listed of $unannotated unannotated drivers"
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set_cmd_units -time ns
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    stop "no $check path"
  }
  set slack [worst_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    stop "worst $check slack '$slack' is not a number"
  }
  puts [format "views_sta %s %s %s %.6f" $mode $corner $check $slack]
  if {$report_dir ne ""} {
    file mkdir $report_dir
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap} -digits 4 > $report_dir/${mode}_${corner}_$check.rpt
  }
}
