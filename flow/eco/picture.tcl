read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the ECO's cells and the registers that they feed, in the window around them
proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [split [string trim $::env(REGISTERS)] \n]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name]} {
      gui::highlight_inst $name 0
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[string map {\\ {}} $name] in $registers} {
      gui::highlight_inst $name 1
    }
  }
  set margin [expr {8 * $dbu}]
  set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
  save_image -area $area -resolution 0.02 $::env(PICTURE)
}
gui::show draw false
