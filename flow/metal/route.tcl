source flow/core/corners.tcl
constrain_built_tree
source $::env(PATCH)

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

# The change is made between the start and the end of incremental global routing, so that the router
# sees every net whose pins it changed. No cell is added, removed, resized or moved.
global_route -start_incremental

foreach name $metal_new_nets {
  odb::dbNet_create $block $name
}

# A used spare leaves its cluster's tie net, whose dont_touch is lifted for the change and set again.
foreach net $metal_tie_nets {
  [find_net $net] setDoNotTouch 0
}
set used {}
foreach connection $metal_connections {
  lassign $connection name pin net
  set inst [find_instance $name]
  if {![string match spare_* $name]} {
    error "metal: $name is no spare"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend used $name
}
foreach connection $metal_registers {
  lassign $connection name net
  set iterm [[find_instance $name] findITerm D]
  $iterm disconnect
  $iterm connect [find_net $net]
}
foreach name [lsort -unique $used] {
  [find_instance $name] setDoNotTouch 1
}
foreach net $metal_tie_nets {
  [find_net $net] setDoNotTouch 1
}

# nets whose pins changed lose their old wires and are routed again
foreach name $metal_touched_nets {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/metal_route_drc.rpt
check_antennas
check_placement

set touched [open $::env(TOUCHED_NETS) w]
puts $touched [join $metal_touched_nets \n]
close $touched

puts "metal: [llength [lsort -unique $used]] spares used, [llength $metal_registers] registers reconnected,\
  [llength $metal_touched_nets] nets routed again"
save_stage
