read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# display settings exist only in the window, so the drawing runs there
proc draw {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set middle [expr {$height / 2}]
  set band [list 0 [expr {$middle - 0.9 * $width}] $width [expr {$middle + 0.9 * $width}]]

  gui::set_display_controls "Misc/Instances/*" visible false
  if {$::env(VIEW) ni {grid layout}} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {M8 M9 V7 V8} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }

  # band cells by unit: matcher, scheduler, broadcast, APB block, port buffers, the rest
  if {$::env(VIEW) eq "placement"} {
    gui::set_display_controls "Nets/*" visible false
    set colours {u_matcher 0 u_scheduler 1 u_broadcast 2 u_apb 3}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
      }
      regsub {[./\[].*} $name {} unit
      if {[dict exists $colours $unit]} {
        gui::highlight_inst [$inst getName] [dict get $colours $unit]
      } elseif {[string match {input*} $name] || [string match {output*} $name]} {
        gui::highlight_inst [$inst getName] 4
      } else {
        gui::highlight_inst [$inst getName] 5
      }
    }
  }

  # the clock nets alone, with the trunk buffers and the band's tree cells marked
  if {$::env(VIEW) eq "clock"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match clock_* $name]} {
        gui::highlight_inst $name 0
      } elseif {[string match clkbuf* $name] || [string match ICG* [[$inst getMaster] getName]]} {
        gui::highlight_inst $name 2
      }
    }
  }

  save_image -area [list 0 0 $width $height] -resolution [expr {$height / 3000.0}] $::env(PICTURE)
  save_image -area $band -resolution [expr {$width / 1600.0}] [file rootname $::env(PICTURE)]_band.png
}
gui::show draw false
