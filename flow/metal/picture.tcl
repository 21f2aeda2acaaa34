read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the band around the change: used spares, the registers that they feed, and the spares left free
proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used [split [string trim $::env(USED)] \n]
  set registers [split [string trim $::env(REGISTERS)] \n]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name in $used} {
      gui::highlight_inst [$inst getName] 0
    } elseif {$name in $registers} {
      gui::highlight_inst [$inst getName] 1
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst [$inst getName] 3
      continue
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set margin [expr {8 * $dbu}]
  set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
  save_image -area $area -resolution 0.02 $::env(PICTURE)
}
gui::show draw false
