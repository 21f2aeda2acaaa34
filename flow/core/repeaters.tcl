source flow/common/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each launch register of the broadcast drives the same pin of four tiles stacked away from the band.
# Its net is cut into a chain of repeaters, one in front of each tile's pin: the first in the band's
# edge rows, the others in the channels. Each repeater drives its tile's pin and the next repeater,
# one tile further on M7. The repeaters are placed on free sites beside the pin that they serve and
# kept as placed, so that global placement and repair leave the chain as drawn.
set repeater_cell BUFx4f_ASAP7_75t_L
set broadcast_pins {sel_valid* sel_port* in_enable* drain_start* clk_en rst}

set die [$block getDieArea]
set band_middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# free sites: every row, less the taps and end caps already placed in it
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [dict create]
set orientation [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orientation [$box yMin] [$row getOrient]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set cell_width [[[ord::get_db] findMaster $repeater_cell] getWidth]

# the legal site nearest x in the row at y, or "" where the row has none free within 3 um
proc free_site {y x} {
  global occupied rows site_width cell_width
  set reach [expr {int(3.0 * [[ord::get_db_block] getDbUnitsPerMicron] / $site_width)}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach sign {1 -1} {
      set left [expr {(int($x / $site_width) + $sign * $step) * $site_width}]
      set right [expr {$left + $cell_width}]
      set inside 0
      foreach span [dict get $rows $y] {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set clash 0
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clash 1
            break
          }
        }
      }
      if {!$clash} {
        dict lappend occupied $y [list $left $right]
        return $left
      }
    }
  }
  return ""
}

# Rows of the channel in front of a tile's pin edge, nearest the tile first. The first row is left
# to the router for the pins' escape.
proc channel_rows {edge outward} {
  global rows
  set found {}
  foreach y [lsort -integer [dict keys $rows]] {
    set distance [expr {$outward > 0 ? $y - $edge : $edge - $y}]
    if {$distance > 0} {
      lappend found [list $distance $y]
    }
  }
  return [lrange [lmap item [lsort -integer -index 0 $found] {lindex $item 1}] 1 end]
}

proc pin_box {pin} {
  return [[sta::sta_to_db_pin $pin] getBBox]
}

set nets {}
foreach tile [get_cells * -filter "ref_name == xbar_tile"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    foreach pattern $broadcast_pins {
      if {[string match $pattern $name]} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
        break
      }
    }
  }
}
set nets [lsort -unique $nets]

set count 0
set kept_nets {}
set kept_cells {}
foreach net_name $nets {
  # the net's tile pins, nearest the band first
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set box [pin_box $pin]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend loads [list [expr {abs([microns [$box yMin]] - $band_middle)}] $pin]
    }
  }
  set loads [lmap item [lsort -real -index 0 $loads] {lindex $item 1}]

  set net [get_nets $net_name]
  for {set stage 0} {$stage < [llength $loads]} {incr stage} {
    set pin [lindex $loads $stage]
    set box [pin_box $pin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    if {[microns [$box yMin]] > $band_middle} {
      set edge [$inst_box yMin]
      set outward -1
    } else {
      set edge [$inst_box yMax]
      set outward 1
    }
    set left ""
    foreach y [channel_rows $edge $outward] {
      set left [free_site $y $x]
      if {$left ne ""} {
        break
      }
    }
    if {$left eq ""} {
      error "no free site for a repeater beside [get_full_name $pin]"
    }

    set name broadcast_repeater_$count
    insert_buffer -net $net -load_pins [lrange $loads $stage end] -buffer_cell $repeater_cell \
      -buffer_name $name -net_name ${name}_out -location [list [microns $left] [microns $y]]

    # the new net is the one that now reaches the pin, driven by the new repeater
    set out [[sta::sta_to_db_pin $pin] getNet]
    set inst [[$out getFirstOutput] getInst]
    $inst setOrient [dict get $orientation $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set net [get_nets [$out getName]]
    lappend kept_nets $net
    lappend kept_cells [get_cells [$inst getName]]
    incr count
  }
}
set_dont_touch $kept_nets
set_dont_touch $kept_cells
puts "repeaters: $count broadcast repeaters on [llength $nets] nets"

save_stage
