# Tiles against the band. A tile's registers see its pin arrival plus the insertion delay in its
# own view, and that must meet the mean arrival at the band's registers at both corners. Delay
# buffers ahead of the band buffer, when the tiles are late, or ahead of the trunk centre, when they
# are early, take up the difference until the larger miss of the two corners stops shrinking.

proc tile_insertion {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin (clk)} $text]
  }
  set tail [string range $text $start end]
  if {![regexp {max_clock_tree_path;.*?cell_rise[^\{]*\{\s*values\s*\(\s*"([^"]+)"} $tail -> values]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ","]]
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

proc tile_lead {corner insertion} {
  set sum 0.0
  set count 0
  foreach pin [tile_clock_pins] {
    set sum [expr {$sum + [rise_arrival $pin $corner] + $insertion}]
    incr count
  }
  return [expr {$sum / $count - [mean_clock_arrival clk $corner]}]
}

# the larger miss of the two corners, with the leads kept in ::leads
proc tile_miss {} {
  eval $::estimate
  set ::leads [list [tile_lead ss $::insertion(ss)] [tile_lead ff $::insertion(ff)]]
  puts [format "balance: %d delay buffers, tiles %+.1f ps at ss and %+.1f ps at ff" \
    [llength [delay_buffers]] {*}$::leads]
  return [tcl::mathfunc::max {*}[lmap lead $::leads {expr {abs($lead)}}]]
}

proc delay_buffers {} {
  return [lsort -dictionary [lmap cell [get_cells -quiet clock_delay_*] {get_full_name $cell}]]
}

proc balance_tiles {delay_cell x y} {
  set ::insertion(ss) [tile_insertion $::env(TILE_LIB)]
  set ::insertion(ff) [tile_insertion $::env(TILE_LIB_FAST)]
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

  # the last buffer takes the size that leaves the smallest miss
  if {[llength [delay_buffers]]} {
    set last [get_cells [lindex [delay_buffers] end]]
    set best [list $miss [get_property $last ref_name]]
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      replace_cell $last $size
      set trial [tile_miss]
      if {$trial < [lindex $best 0]} {
        set best [list $trial $size]
      }
    }
    replace_cell $last [lindex $best 1]
    set miss [tile_miss]
  }
  foreach name [delay_buffers] {
    set_dont_touch [get_cells $name]
  }
  set_dont_touch $ends
}
