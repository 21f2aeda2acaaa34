set_thread_count $::env(THREADS)

# design: the synthesized netlist for the first stage, the previous stage's database after it
if {[file extension $::env(IN_FILE)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach library $::env(LIBS) {
    read_liberty $library
  }
  read_verilog $::env(IN_FILE)
  link_design $::env(DESIGN_TOP)
} else {
  foreach library $::env(LIBS) {
    read_liberty $library
  }
  read_db $::env(IN_FILE)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

proc save_stage {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}
