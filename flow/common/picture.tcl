read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# display settings exist only in the window, so the drawing runs there
proc draw {} {
  gui::set_display_controls "Misc/Instances/*" visible false
  if {$::env(VIEW) ne "floorplan"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  if {$::env(VIEW) eq "clock"} {
    # the routed clock nets alone
    gui::set_display_controls "Instances/*" visible false
    foreach kind {Signal Power Ground Reset} {
      gui::set_display_controls "Nets/$kind" visible false
    }
    gui::set_display_controls "Nets/Clock" visible true
  }
  if {$::env(VIEW) eq "routing"} {
    # the routed signal and clock wires without the cells
    gui::set_display_controls "Instances/*" visible false
  }
  if {$::env(VIEW) eq "rows"} {
    # each output row in one of eight colours in turn from south to north, the input registers in white
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^g_row\\?\[(\d+)} [$inst getName] -> index]} {
        gui::highlight_inst [$inst getName] [expr {$index % 7}]
      } elseif {[string match {g_link*} [$inst getName]]} {
        gui::highlight_inst [$inst getName] 7
      }
    }
  }
  save_image -width 2400 $::env(PICTURE)
}
gui::show draw false
