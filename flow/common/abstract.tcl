source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
