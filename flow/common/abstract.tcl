source flow/common/open.tcl

# a routed layout is extracted, a placed one estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
