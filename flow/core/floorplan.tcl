source flow/common/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile\[(\d+)\]} $name -> index]} {
    dict set tiles $index $inst
  }
}
if {[lsort -integer [dict keys $tiles]] != {0 1 2 3 4 5 6 7}} {
  error "expected tiles u_tile\[0..7\], found [lsort [dict keys $tiles]]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set site_name asap7sc7p5t
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Channels hold the broadcast repeaters and clock taps for the tile that faces them. 30 rows give
# room for about 200 repeaters and their escape from M7, under the 10 um limit.
set channel [expr {30 * $row_height}]

# Port strips carry one buffer per ig_data or eg_data bit beside its tile (about one per row),
# plus the row ends and taps.
set strip [expr {100 * $site_width}]

# The band is as tall as its west edge needs: request, grant and frame pins every second M4 track,
# with the clock among them, and some room at each end.
set west_band_ports [get_ports {ig_req* ig_grant_valid* ig_grant_port* ig_frame clk}]
set west_pitch 0.096
set band_margin 2.7
set west_span [expr {[llength $west_band_ports] * $west_pitch + 2 * $band_margin}]
set band_height [snap_up $west_span $row_height]

# The rows start one row above the die's south edge and end two below its north edge. Rails on the
# die edge lose their vias, and the tiles snap up to the routing tracks by a few nanometres.
set tile_pitch [expr {[snap_up $tile_height $row_height] + $channel}]
set die_width [snap_up [expr {$tile_width + 2 * $strip}] $site_width]
set core_bottom $row_height
set core_top [expr {$core_bottom + 8 * $tile_pitch - 2 * $channel + $band_height + $row_height}]
set die_height [expr {$core_top + $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Tiles 0 to 3 sit below the band mirrored, so that their south pins face it, and tiles 4 to 7
# above it as drawn.
set band_bottom [expr {$core_bottom + 4 * $tile_pitch - $channel}]
set band_top [expr {$band_bottom + $band_height}]
dict for {index inst} $tiles {
  if {$index < 4} {
    set y [expr {$core_bottom + $index * $tile_pitch}]
    set orientation MX
  } else {
    set y [expr {$band_top + ($index - 4) * $tile_pitch}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $strip $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.2f um, strip %.2f um" \
  $die_width $die_height $tile_width $tile_height $channel $strip]
puts [format "floorplan: band %.3f um tall (%.3f to %.3f) for %d west pins" \
  $band_height $band_bottom $band_top [llength $west_band_ports]]

# The rows are cut two rows short of each tile, so that the tile's edge pins stay reachable.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# pins
set m4_offset 0.012
set m4_pitch 0.048
set pin_depth 0.3

proc on_track {y offset pitch} {
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

# The ig_data and eg_data pins of each slice sit level with the tile pins that they feed, so that
# every bit runs straight across its strip.
proc tile_pin_y {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "[get_full_name $port] reaches no tile pin"
}

foreach port [get_ports ig_data*] {
  set y [on_track [tile_pin_y $port] $m4_offset $m4_pitch]
  place_pin -pin_name [get_full_name $port] -layer M4 -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024]
}
foreach port [get_ports eg_data*] {
  set y [on_track [tile_pin_y $port] $m4_offset $m4_pitch]
  place_pin -pin_name [get_full_name $port] -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024]
}

# West band edge, from south to north: each link's request bitmap with its grant, and the frame and
# clock in the middle.
set west_order {}
for {set link 0} {$link < 24} {incr link} {
  if {$link == 12} {
    lappend west_order ig_frame clk
  }
  for {set output 0} {$output < 24} {incr output} {
    lappend west_order "ig_req\[[expr {24 * $link + $output}]\]"
  }
  lappend west_order "ig_grant_valid\[$link\]"
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend west_order "ig_grant_port\[[expr {5 * $link + $bit}]\]"
  }
}
if {[llength $west_order] != [llength $west_band_ports]} {
  error "west band order has [llength $west_order] pins, the design [llength $west_band_ports]"
}
set y [expr {$band_bottom + ($band_height - ([llength $west_order] - 1) * $west_pitch) / 2}]
foreach name $west_order {
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] [on_track $y $m4_offset $m4_pitch]] \
    -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $west_pitch}]
}

# East band edge, from south to north: scan, then each output link's valid, first and credit with
# core_ready and rst_n, then the APB port at the north end beside the register block.
set east_order {}
foreach pattern {scan_en scan_in* scan_out*} {
  foreach port [get_ports $pattern] { lappend east_order [get_full_name $port] }
}
for {set link 0} {$link < 24} {incr link} {
  lappend east_order "eg_valid\[$link\]" "eg_first\[$link\]" "eg_credit\[$link\]"
  if {$link == 11} {
    lappend east_order core_ready rst_n
  }
}
foreach port [get_ports {apb_clk apb_rst_n apb_p*}] { lappend east_order [get_full_name $port] }
set east_tracks [expr {floor(($band_height - 2 * $band_margin) / [llength $east_order] / $m4_pitch)}]
set east_pitch [expr {$east_tracks * $m4_pitch}]
set y [expr {$band_bottom + ($band_height - ([llength $east_order] - 1) * $east_pitch) / 2}]
foreach name $east_order {
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] [on_track $y $m4_offset $m4_pitch]] \
    -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $east_pitch}]
}
puts [format "floorplan: east band pins %d at %.3f um" [llength $east_order] $east_pitch]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}

save_stage
