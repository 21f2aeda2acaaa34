source flow/common/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Every port that switches gets a buffer of its own, placed with the rest. scan_en is held by case
# analysis, which would leave it without one, so the case is lifted in this session.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# The placer finds the matcher, scheduler and APB block by itself from their pins, but pulls the
# grant and frame registers toward the matcher and some launch registers toward the band's middle.
# Regions hold the request, grant and frame registers with their port buffers within 15 um of the
# west pins, and each launch set within 12 rows of the tiles that it feeds. Other cells stay out
# of a region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_edges [list [$box yMin] [$box yMax]]
  }
}
set tile_edges [lsort -integer -index 0 $tile_edges]
set band_bottom [lindex $tile_edges 3 1]
set band_top [lindex $tile_edges 4 0]
set edge_rows [expr {12 * [[[lindex [$block getRows] 0] getBBox] dy]}]

proc region {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $members {
    $region addInst $inst
  }
  puts "region $name: [llength $members] instances"
}

proc instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the buffer that buffer_ports put on each of these ports
proc port_buffers {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

region west_registers [$die xMin] $band_bottom [expr {15 * $dbu}] $band_top \
  [concat [instances {u_matcher.request_q* u_matcher.ig_*}] [port_buffers {ig_req* ig_grant* ig_frame}]]
region north_launch [$die xMin] [expr {$band_top - $edge_rows}] [$die xMax] $band_top \
  [instances u_broadcast.north_*]
region south_launch [$die xMin] $band_bottom [$die xMax] [expr {$band_bottom + $edge_rows}] \
  [instances u_broadcast.south_*]

# The band holds about a third of its area in cells, so a target density well above that keeps
# each unit close to its pins instead of spreading it over the channels and strips.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

if {$::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}

save_stage
