# ==============================================================================
# slow_clock_trunk.tcl : deliberate test bug, clock trunk of weak buffers
# ==============================================================================

source flow/common.tcl

set weak_buffer BUFx2_ASAP7_75t_L

read_db $layout_dir/final.odb
set weak [[ord::get_db] findMaster $weak_buffer]
if {$weak eq "NULL"} {
  error "no master $weak_buffer"
}

# Weak masters on the trunk
set nets [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^clock_trunk} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $weak]} {
    error "[$inst getName] cannot take $weak_buffer"
  }
  $inst setDoNotTouch $kept
  puts "slow_clock_trunk: [$inst getName] $master to $weak_buffer"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
if {[dict size $nets] == 0} {
  error "no clock trunk buffer in $layout_dir/final.odb"
}

# The weak masters have other pin shapes, so the trunk nets are routed anew.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count 4
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
puts "slow_clock_trunk: [dict size $nets] nets routed anew: [join [dict keys $nets] {, }]"

write_db $layout_dir/final.odb
