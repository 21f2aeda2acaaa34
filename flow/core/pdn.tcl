source flow/common/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the tiles' column bounds the port strips
set column_west 1e9
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [microns [$box xMin]])}]
    set column_east [expr {max($column_east, [microns [$box xMax]])}]
  }
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]

# rails on M1 and M2 under every row
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps, one pair every 5.4 um. Each port strip beside the tiles must hold a whole pair, or its
# rows float, so the first strap is set where a pair falls inside both strips.
set m5_width 0.12
set m5_pitch 5.4
set halo 0.54
set window_low 0.1
set window_high [expr {$column_west - $halo - $m5_pitch / 2 - $m5_width - 0.1}]
set east_start [expr {$column_east + $halo + 0.1}]
set m5_offset ""
for {set offset $window_low} {$offset <= $window_high} {set offset [expr {$offset + 0.048}]} {
  set phase [expr {fmod($east_start - $offset, $m5_pitch / 2)}]
  set east_first [expr {$east_start + ($phase > 0 ? $m5_pitch / 2 - $phase : 0)}]
  if {$east_first + $m5_pitch / 2 + $m5_width + 0.1 <= $die_width} {
    set m5_offset $offset
    break
  }
}
if {$m5_offset eq ""} {
  error "no M5 strap offset puts a pair in both port strips"
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset

# M6 straps, one pair every 5.4 um, so that each 8 um channel holds both nets.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {2.7 - 0.288}] -pitch 5.4 -offset 1.35

# M7 straps over the whole die: they feed the band's M6 straps and the tiles' M6 pins. At 0.544 um
# (the widest M7 that the kit allows) a pair every 5.4 um leaves about three quarters of the M7
# tracks for the broadcast and clock trunk over the tiles.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 1.35

# M8 and M9 carry no signals, so they form a dense mesh under the bumps, each net 1.6 um wide
# every 5.4 um. M9 is thin, and the width spreads each bump's current before it descends.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {2.7 - 1.6}] -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {2.7 - 1.6}] -pitch 5.4 -offset 1.35

# The kit's rule deck wants 45 nm between V6 cuts and more between V8 cuts than the via generator
# gives, so those arrays get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 supply pins join the M7 straps above them
set tile_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $tile_cells] -name tiles -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# The supply enters only at the bumps, so the grid gets no pins where its straps meet the die edge.
pdngen -dont_add_pins

# Bumps sit on a 50 um grid centred on the die, as many as fit whole pads, VDD and VSS alternating
# in both directions. Each bump is a pin of its net on the M9 straps under its 16 um pad, and is
# listed with feed points on those straps for the drop analysis.
set die_height [microns [$die yMax]]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} use {POWER GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType $use
}
set bumps [open $::env(RESULTS_DIR)/bumps.txt w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set pad_bottom [expr {round(($y - $pad / 2) * $dbu)}]
    set pad_top [expr {round(($y + $pad / 2) * $dbu)}]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] != $m9 || [$box isVia]} {
          continue
        }
        set strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        set pin [odb::dbBPin_create [$block findBTerm $net]]
        odb::dbBox_create $pin $m9 [$box xMin] $pad_bottom [$box xMax] $pad_top
        $pin setPlacementStatus FIRM
        foreach dy {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
      }
    }
    puts $bumps "$net [format %.3f $x] [format %.3f $y] [join $points {, }]"
  }
}
close $bumps
puts "pdn: [expr {$rows * $columns}] bumps, $columns x $rows at $bump_pitch um"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
