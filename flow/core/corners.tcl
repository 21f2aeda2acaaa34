set_thread_count $::env(THREADS)

# the slow and fast corners together, tiles by their own views
define_corners ss ff
foreach library $::env(LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db $::env(IN_FILE)

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at 51 ohm/um, while they are routed on M5 and above.
set_wire_rc -clock -layer M5

# Scan shift paths need hold repair too, so the enable is left free while the layout is changed.
unset_case_analysis [get_ports scan_en]

# Sessions after the tree read the constraints again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

proc save_stage {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
