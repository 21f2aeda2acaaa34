source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M2-M6

# The regions of the floorplan guide the first global placement: the cells of each unit are found by
# instance name, every other cell joins the region that most of its neighbours belong to, and the
# regions are released afterwards, so that buffering and legalization are free of them.
set block [ord::get_db_block]
set region_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_row\\?\[(\d+)\\?\]\.} $name -> row]} {
    dict set region_of $inst row_$row
  } elseif {[regexp {^g_link\\?\[} $name]} {
    dict set region_of $inst links
  } elseif {[regexp {^sel_(valid|port)_q} $name]} {
    dict set region_of $inst selects
  }
}
set open {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![dict exists $region_of $inst]} {
    lappend open $inst
  }
}
for {set pass 0} {$pass < 4 && [llength $open]} {incr pass} {
  set still_open {}
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $region_of $neighbour]} {
          dict incr votes [dict get $region_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
      dict set region_of $inst [lindex $ranked 0]
    } else {
      lappend still_open $inst
    }
  }
  set open $still_open
}
foreach inst $open {
  dict set region_of $inst selects
}
set groups [dict create]
dict for {inst name} $region_of {
  if {![dict exists $groups $name]} {
    dict set groups $name [odb::dbGroup_create [$block findRegion $name] $name]
  }
  [dict get $groups $name] addInst $inst
}

# timing-driven, with the netlist left alone: buffering follows once the regions are released
set density 0.65
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

dict for {name group} $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# chains are stitched by location once the cells have places, and the placement follows the new nets
if {$::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
  global_placement -timing_driven -incremental -density $density
}

save_stage
