source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite asap7sc7p5t] ne "NULL"} {
    set site [$library findSite asap7sc7p5t]
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

proc cell_area {pattern} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# core twice as wide as tall, at 50% utilization of the synthesized cells, in an even number of rows
set utilization 0.50
set cell_area [cell_area .]
set rows [expr {int(ceil(sqrt($cell_area / $utilization / 2.0) * $dbu / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {2 * $core_height}]

# margins of four rows above and below, and twice that at the sides, keep the die at 2:1 as well
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] \
    [um [expr {$margin_y + $core_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um in %d rows, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area [um $core_width] [um $core_height] $rows [um $die_width] [um $die_height] \
  [expr {100.0 * $cell_area / [um $core_width] / [um $core_height]}]]

# well taps, so that every cell lies within 25 um of one in its own row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Placement regions follow the data from west to east: the input registers in a column behind the west
# pins, the select registers in a strip along the south edge, and above it one band of whole rows for
# each output row, output 0 at the south. Each is sized for its cells at the same 50% utilization.
set links [llength [get_ports in_enable*]]
set link_width [expr {int(ceil([cell_area {^g_link}] / $utilization / [um $core_height] * $dbu / $site_width))}]
set link_width [expr {$link_width * $site_width}]
set rows_east [expr {$core_width - $link_width}]
set select_rows [expr {int(ceil([cell_area {^sel_(valid|port)_q}] / $utilization / [um $rows_east] * $dbu / $row_height))}]
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set rows_west [expr {$core_left + $link_width}]
set select_top [expr {$core_bottom + $select_rows * $row_height}]

proc add_region {name x1 y1 x2 y2} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
}
add_region links $core_left $core_bottom $rows_west $core_top
add_region selects $rows_west $core_bottom $core_right $select_top
set band_bottom {}
for {set j 0} {$j <= $links} {incr j} {
  lappend band_bottom [expr {$select_top + round(double($j) * ($rows - $select_rows) / $links) * $row_height}]
}
for {set j 0} {$j < $links} {incr j} {
  add_region row_$j $rows_west [lindex $band_bottom $j] $core_right [lindex $band_bottom [expr {$j + 1}]]
}
puts [format "regions: input column %.3f um wide, select strip %d rows, output bands of %d to %d rows" \
  [um $link_width] $select_rows [expr {($rows - $select_rows) / $links}] \
  [expr {($rows - $select_rows + $links - 1) / $links}]]

# west: each link's data in bit order, links spread evenly from south to north
set link_bits [expr {[llength [get_ports in_data*]] / $links}]
for {set i 0} {$i < $links} {incr i} {
  set names {}
  for {set bit 0} {$bit < $link_bits} {incr bit} {
    lappend names "in_data\[[expr {$i * $link_bits + $bit}]\]"
  }
  set low [expr {$core_bottom + $i * $core_height / $links}]
  set high [expr {$core_bottom + ($i + 1) * $core_height / $links}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [um $low] [um $high]] -pin_names $names -group -order
}

# east: each output nibble beside its band
set nibble_bits [expr {[llength [get_ports out_data*]] / $links}]
for {set j 0} {$j < $links} {incr j} {
  set names {}
  for {set bit 0} {$bit < $nibble_bits} {incr bit} {
    lappend names "out_data\[[expr {$j * $nibble_bits + $bit}]\]"
  }
  set span [format "right:%.3f-%.3f" [um [lindex $band_bottom $j]] [um [lindex $band_bottom [expr {$j + 1}]]]]
  set_io_pin_constraint -region $span -pin_names $names -group -order
}

# south, centred: input enables toward the input registers in the west, drain starts toward the output
# stages in the east, the selects between them, and the clock, reset and scan pins in the middle
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
set sel_port [port_names sel_port*]
set half [expr {[llength $sel_port] / 2}]
set south [concat \
  [port_names in_enable*] [port_names sel_valid*] [lrange $sel_port 0 [expr {$half - 1}]] \
  [port_names {clk clk_en rst scan_en}] [port_names scan_in*] [port_names scan_out*] \
  [lrange $sel_port $half end] [port_names drain_start*]]
set pin_pitch 0.192
set span [expr {[llength $south] * $pin_pitch}]
set south_start [expr {([um $die_width] - $span) / 2.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_start [expr {$south_start + $span}]] \
  -pin_names $south -group -order

# A speed grade keeps the released tile's pins, which the top's own pins face, so they are copied from
# the released floorplan instead of being placed again.
if {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""} {
  set file [open $::env(PINS_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set copied 0
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pins] {
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
    set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    incr copied
  }
  if {$copied != [llength [get_ports *]]} {
    error "$copied pins copied from $::env(PINS_DEF), the tile has [llength [get_ports *]]"
  }
  puts "pins: $copied copied from the released floorplan"
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch
}

save_stage
