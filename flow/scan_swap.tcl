# ==============================================================================
# scan_swap.tcl : plain flops to scan flops, names kept
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

open_stage floorplan

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SI joins D until the chains are stitched, so the flop captures D whatever
# SE holds. Every other pin keeps its net, and the flop stays in its fence.
set swapped    [dict create]
set unswapped  {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_register $master_name] || [is_scan_flop $master_name]} {
    continue
  }
  set scan_name [scan_equivalent $master_name]
  if {$scan_name eq ""} {
    lappend unswapped "[$inst getName] ($master_name)"
    continue
  }
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net  [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $connections D]
  set region   [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_name] $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> $scan_name"
}

if {[llength $unswapped] > 0} {
  foreach entry [lrange $unswapped 0 9] {
    puts "  no scan equivalent: $entry"
  }
  utl::error FLW 30 "[llength $unswapped] registers have no scan equivalent."
}

puts "Scan swap"
dict for {pair count} $swapped {
  puts [format "  %-48s %6d" $pair $count]
}

save_stage scan_swap
