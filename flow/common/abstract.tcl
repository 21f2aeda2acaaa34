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

# Mean clock arrival at the registers from an ideal clock port, which the top adds to its pin
# arrival to balance its trunk against its own registers. The Liberty's clock tree path gives only the
# earliest and latest register.
if {[info exists ::env(OUT_INSERTION)] && $::env(OUT_INSERTION) ne ""} {
  set file [open $::env(OUT_INSERTION) w]
  puts $file [format "mean_insertion_ps %.2f" [mean_clock_arrival clk]]
  close $file
}

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
