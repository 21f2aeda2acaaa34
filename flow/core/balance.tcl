# Tiles against the band. A tile's registers see its pin arrival plus their mean insertion in the tile,
# and that must meet the mean arrival at the band's registers at both corners. Delay buffers ahead of
# the band buffer, when the tiles are late, or ahead of the trunk centre, when they are early, take up
# the difference until the larger miss of the two corners stops shrinking. The taps are sized first so
# that the tiles arrive together. The delay buffers are SLVT: the tiles' path runs through the trunk's
# long wires, and its delay grows from the fast to the slow corner by a smaller factor than that of LVT
# cells, which left the tiles 9 ps early at the slow corner and 9 ps late at the fast one.

# The tiles' mean register insertion from an ideal clock pin, measured on the routed tile at each
# corner, and the rise of its latest clock path with the pin's slew from its Liberty table, which is
# added for the slew that the tap gives.
proc read_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_insertion_ps ([-0-9.]+)} $text -> value]} {
    error "balance: no mean insertion in $file"
  }
  return $value
}

proc slew_table {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin (clk)} $text]
  }
  set tail [string range $text $start end]
  if {![regexp {max_clock_tree_path;.*?cell_rise\((\w+)\)[^\{]*\{\s*values\s*\(\s*"([^"]+)"} $tail -> template values]} {
    error "balance: no clock tree path of clk in $library"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
    error "balance: no template $template in $library"
  }
  return [list [split [string map {" " ""} $index] ","] [split [string map {" " ""} $values] ","]]
}

proc interpolate {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc load_tile_views {} {
  foreach corner {ss ff} library [list $::env(TILE_LIB) $::env(TILE_LIB_FAST)] \
      file [list $::env(TILE_INSERTION_SS) $::env(TILE_INSERTION_FF)] {
    set ::insertion($corner) [read_insertion $file]
    set ::slew_table($corner) [slew_table $library]
  }
}

# a tile's registers at one corner: its pin arrival, its mean insertion and the slew's share
proc tile_registers {pin corner} {
  set slew [get_property $pin slew_max_rise]
  set table $::slew_table($corner)
  return [expr {[rise_arrival $pin $corner] + $::insertion($corner) + [interpolate $table $slew] \
    - [interpolate $table 0]}]
}

proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

proc tile_clock_pins {} {
  return [get_pins -of_objects [get_cells * -filter "ref_name == xbar_tile"] -filter "lib_pin_name == clk"]
}

proc tile_lead {corner} {
  set sum 0.0
  set count 0
  foreach pin [tile_clock_pins] {
    set sum [expr {$sum + [tile_registers $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count - [mean_clock_arrival clk $corner]}]
}

# the larger miss of the two corners, with the leads kept in ::leads
proc tile_miss {} {
  eval $::estimate
  set ::leads [list [tile_lead ss] [tile_lead ff]]
  puts [format "balance: %d delay buffers, tiles %+.1f ps at ss and %+.1f ps at ff" \
    [llength [delay_buffers]] {*}$::leads]
  return [tcl::mathfunc::max {*}[lmap lead $::leads {expr {abs($lead)}}]]
}

proc delay_buffers {} {
  return [lsort -dictionary [lmap cell [get_cells -quiet clock_delay_*] {get_full_name $cell}]]
}

# leads of the tiles over the band while only the delay chain changes
proc chain_leads {} {
  set leads {}
  foreach corner {ss ff} {
    set shift [expr {[rise_arrival $::delay_chain(end) $corner] - $::delay_chain(start,$corner)}]
    if {$::delay_chain(band)} {
      lappend leads [expr {$::delay_chain(tiles,$corner) - $::delay_chain(band,$corner) - $shift}]
    } else {
      lappend leads [expr {$::delay_chain(tiles,$corner) + $shift - $::delay_chain(band,$corner)}]
    }
  }
  return $leads
}

proc chain_miss {} {
  return [tcl::mathfunc::max {*}[lmap lead [chain_leads] {expr {abs($lead)}}]]
}

proc balance_tiles {delay_cell x y} {
  load_tile_views
  set ends [get_cells {clock_band* clock_trunk*}]
  unset_dont_touch $ends
  foreach name [delay_buffers] {
    unset_dont_touch [get_cells $name]
  }
  set miss [tile_miss]
  puts [format "balance: tile insertion %.1f ps at ss and %.1f ps at ff" $::insertion(ss) $::insertion(ff)]

  # the last buffer of the chain comes out while that helps
  while {[llength [delay_buffers]]} {
    set last [get_cells [lindex [delay_buffers] end]]
    set master [get_property $last ref_name]
    set name [regsub {_[^_]*$} [get_full_name $last] _]
    set ahead [get_full_name [get_pins -of_objects [get_nets -of_objects \
      [get_pins -of_objects $last -filter "direction == output"]] -filter "direction == input"]]
    remove_buffers $last
    set trial [tile_miss]
    if {$trial < $miss} {
      set miss $trial
      continue
    }
    insert_buffer -load_pins [get_pins $ahead] -buffer_cell $master -buffer_name $name -net_name $name \
      -location [list $x $y]
    set miss [tile_miss]
    break
  }

  # more buffers while that helps, ahead of the band when the tiles are late
  set count [llength [delay_buffers]]
  while {$miss > 8 && $count < 24} {
    set ahead [expr {[lindex $::leads 0] + [lindex $::leads 1] > 0 ? "clock_band" : "clock_trunk"}]
    set load [get_pins -of_objects [get_cells $ahead*] -filter "direction == input"]
    insert_buffer -load_pins $load -buffer_cell $delay_cell -buffer_name clock_delay_${count}_ \
      -net_name clock_delay_${count}_ -location [list $x $y]
    set trial [tile_miss]
    if {$trial >= $miss} {
      remove_buffers [get_cells clock_delay_${count}_*]
      set miss [tile_miss]
      break
    }
    set miss $trial
    incr count
  }

  # Every delay buffer then takes the size and threshold voltage that leave the smallest miss. The
  # flavours scale apart between the corners, so a mix matches the tiles at both. Only the arrival
  # behind the chain moves, so the band's mean and the tiles follow it without a new count.
  if {[llength [delay_buffers]]} {
    eval $::estimate
    set ::delay_chain(end) {}
    foreach pin [get_pins -of_objects [get_cells {clock_band* clock_trunk*}] -filter "direction == input"] {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {[string match clock_delay_* [get_full_name $driver]]} {
        set ::delay_chain(end) $pin
        set ::delay_chain(band) [string match clock_band* [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    foreach corner {ss ff} {
      set ::delay_chain(band,$corner) [mean_clock_arrival clk $corner]
      set ::delay_chain(tiles,$corner) [expr {[tcl::mathop::+ {*}[lmap pin [tile_clock_pins] \
        {tile_registers $pin $corner}]] / [llength [tile_clock_pins]]}]
      set ::delay_chain(start,$corner) [rise_arrival $::delay_chain(end) $corner]
    }
    set sizes {}
    foreach drive {x2 x3 x4 x5 x6f} {
      foreach flavour {L R SL} {
        lappend sizes BUF${drive}_ASAP7_75t_$flavour
      }
    }
    foreach pass {1 2} {
      foreach name [delay_buffers] {
        set cell [get_cells $name]
        set best [list [chain_miss] [get_property $cell ref_name]]
        foreach size $sizes {
          replace_cell $cell $size
          set trial [chain_miss]
          if {$trial < [lindex $best 0] - 0.05} {
            set best [list $trial $size]
          }
        }
        replace_cell $cell [lindex $best 1]
      }
      puts [format "balance: delay buffers sized, tiles %+.1f ps at ss and %+.1f ps at ff" {*}[chain_leads]]
    }
    set miss [tile_miss]
  }
  foreach name [delay_buffers] {
    set_dont_touch [get_cells $name]
  }
  set_dont_touch $ends
}

# The trunk's two sides and its near and far pairs differ by a few picoseconds of wire. Its buffers
# are sized, side buffers first and taps last, to bring the tiles together at both corners, and a tile
# that is still early gets a delay buffer ahead of its tap.
proc tile_spread {} {
  set spread {}
  foreach corner {ss ff} {
    set times [lmap pin [tile_clock_pins] {tile_registers $pin $corner}]
    lappend spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return $spread
}

proc spread_miss {} {
  return [tcl::mathfunc::max {*}[tile_spread]]
}

proc tap_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# the size of one trunk buffer that leaves the smallest spread
proc size_for_spread {cell sizes} {
  unset_dont_touch $cell
  set best [list [spread_miss] [get_property $cell ref_name]]
  foreach size $sizes {
    replace_cell $cell $size
    set miss [spread_miss]
    if {$miss < [lindex $best 0] - 0.05} {
      set best [list $miss $size]
    }
  }
  replace_cell $cell [lindex $best 1]
  set_dont_touch $cell
  return [lindex $best 0]
}

proc trim_taps {} {
  load_tile_views
  eval $::estimate
  puts [format "taps: tiles spread over %.1f ps at ss and %.1f ps at ff" {*}[tile_spread]]
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set strong [lrange $sizes 4 end]
  set sides [get_cells {clock_north_spine* clock_south_spine* clock_north_near* clock_north_far*
    clock_south_near* clock_south_far*}]
  set taps [lmap pin [tile_clock_pins] {tap_of $pin}]
  set trunk [concat $sides $taps]

  # buffers on the long trunk wires keep a strong drive, so that their slew stays small
  foreach pass {1 2} {
    foreach cell $sides {
      size_for_spread $cell $strong
    }
    foreach cell $taps {
      size_for_spread $cell $sizes
    }
  }

  foreach pin [tile_clock_pins] {
    set early [lmap corner {ss ff} {
      set latest [tcl::mathfunc::max {*}[lmap other [tile_clock_pins] {tile_registers $other $corner}]]
      expr {$latest - [tile_registers $pin $corner]}
    }]
    if {[tcl::mathfunc::min {*}$early] < 4.0} {
      continue
    }
    set tap [tap_of $pin]
    regexp {u_tile\[(\d+)\]} [get_full_name $pin] -> index
    set name clock_tap_delay_${index}_
    set box [[[ord::get_db_block] findInst [get_full_name $tap]] getBBox]
    set before [spread_miss]
    unset_dont_touch $tap
    insert_buffer -load_pins [get_pins -of_objects $tap -filter "direction == input"] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]
    set delay [get_cells $name*]
    if {[size_for_spread $delay $sizes] >= $before} {
      unset_dont_touch $delay
      remove_buffers $delay
    }
    set_dont_touch $tap
  }
  foreach cell [concat $trunk [get_cells -quiet clock_tap_delay_*]] {
    puts "taps: [get_full_name $cell] [get_property $cell ref_name]"
  }
  puts [format "taps: tiles spread over %.1f ps at ss and %.1f ps at ff" {*}[tile_spread]]
}
