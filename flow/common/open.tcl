set_thread_count $::env(THREADS)

# Corners: the slow libraries alone, or with the fast and typical ones where a stage sets them. Each
# library list holds the views of the macros as well.
set corner_libraries [dict create ss $::env(LIBS)]
foreach {corner variable} {ff LIBS_FAST tt LIBS_TYPICAL} {
  if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
    dict set corner_libraries $corner $::env($variable)
  }
}
proc read_libraries {} {
  global corner_libraries
  if {[dict size $corner_libraries] == 1} {
    foreach library [dict get $corner_libraries ss] {
      read_liberty $library
    }
    return
  }
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner libraries} $corner_libraries {
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
}

# design: the synthesized netlist for the first stage, the previous stage's database after it
if {[file extension $::env(IN_FILE)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(IN_FILE)
  link_design $::env(DESIGN_TOP)
} else {
  read_libraries
  read_db $::env(IN_FILE)
}

# behind the clock tree the constraints count the port budgets from the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

proc save_stage {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}
