source flow/core/corners.tcl
constrain_built_tree

# The patch is made between the start and the end of incremental global routing, so that the router
# sees every net whose pins it changed.
global_route -start_incremental
source flow/eco/place.tcl
write_db $::env(PLACED_DB)

# nets whose pins changed lose their old wires and are routed again
set block [ord::get_db_block]
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
check_antennas
global_connect
check_placement

save_stage
