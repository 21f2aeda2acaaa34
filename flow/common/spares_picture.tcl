read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# every spare cell on the placed layout, over the level's cell area
proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
      lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set die [$block getDieArea]
  set margin [expr {2 * $dbu}]
  set area [list [expr {double([$die xMin]) / $dbu}] \
    [expr {double(max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] \
    [expr {double(min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)) / $dbu}]]
  save_image -area $area -resolution $::env(RESOLUTION) $::env(PICTURE)
}
gui::show draw false
