source flow/core/corners.tcl

set block [ord::get_db_block]

# tile clock pins by side, nearest the band first
set die [$block getDieArea]
set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
  if {$y > $middle} {
    lappend north [list $pin $x $y]
  } else {
    lappend south [list $pin $x $y]
  }
}
set north [lsort -real -index 2 $north]
set south [lsort -real -decreasing -index 2 $south]
set column_x [lindex $north 0 1]

proc trunk_buffer {loads cell name x y} {
  insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $cell -buffer_name $name \
    -net_name $name -location [list $x $y]
  return [get_cells $name*]
}

proc input_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Clock trunk. The clock pin sits on the band's west edge and gets a root buffer beside it. The
# root feeds the band's own tree and a centre buffer on the tiles' column line, from which the
# trunk runs north and south on M7 over the tiles. Each side is a balanced tree of two levels with
# its buffers in the channels: a branch buffer in the channel of the third tile out feeds a near
# and a far buffer one tile to either side, and each of these feeds the tap in its own channel and
# the tap one tile nearer the band. A tap stands in front of its tile's clock pin and drives only
# that pin, so that all taps see the same load. The long run from the centre to a branch gets a
# repeater in the channel of the second tile, because a wire of over 150 um would make the tiles'
# arrival follow the wire more than the cells, and drift against the band's tree between corners.
set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [trunk_buffer [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  BUFx16f_ASAP7_75t_L clock_root 1.5 [microns [$root_box yMin]]]

set trunk_loads {}
foreach side {north south} outward {-1.5 1.5} {
  set taps {}
  foreach tile [set $side] {
    lassign $tile pin x y
    regexp {u_tile\[(\d+)\]} [get_full_name $pin] -> index
    lappend taps [trunk_buffer $pin BUFx6f_ASAP7_75t_L clock_tap_$index $x [expr {$y + $outward}]]
  }
  lassign [lmap tile [set $side] {expr {[lindex $tile 2] + $outward}}] y0 y1 y2 y3
  set near [trunk_buffer [concat [input_pin [lindex $taps 0]] [input_pin [lindex $taps 1]]] \
    BUFx12f_ASAP7_75t_L clock_${side}_near [expr {$column_x + 2}] $y1]
  set far [trunk_buffer [concat [input_pin [lindex $taps 2]] [input_pin [lindex $taps 3]]] \
    BUFx12f_ASAP7_75t_L clock_${side}_far [expr {$column_x + 2}] $y3]
  set branch [trunk_buffer [concat [input_pin $near] [input_pin $far]] \
    BUFx16f_ASAP7_75t_L clock_${side}_branch [expr {$column_x - 2}] $y2]
  set spine [trunk_buffer [input_pin $branch] BUFx16f_ASAP7_75t_L clock_${side}_spine \
    [expr {$column_x - 2}] $y1]
  lappend trunk_loads [input_pin $spine]
}
set centre [trunk_buffer $trunk_loads BUFx16f_ASAP7_75t_L clock_trunk $column_x $middle]

set band_loads {}
foreach pin [get_pins -of_objects [output_net $root] -filter "direction == input"] {
  if {[get_full_name $pin] ne [get_full_name [input_pin $centre]]} {
    lappend band_loads $pin
  }
}
set band [trunk_buffer $band_loads BUFx16f_ASAP7_75t_L clock_band $column_x [expr {$middle - 1.5}]]

detailed_placement
set trunk_cells [get_cells {clock_root* clock_trunk* clock_north_* clock_south_* clock_tap_*}]
puts "cts: clock trunk of [llength $trunk_cells] buffers, column at x = [format %.3f $column_x] um"

# The band's tree, under its clock gates and balanced across them, is built below the band buffer.
# The trunk keeps its shape and the apb_clk tree is built from its own pin.
set trunk_nets [concat [list clk] [lmap cell $trunk_cells {get_full_name [output_net $cell]}]]
set_cts_config -skip_nets $trunk_nets
clock_tree_synthesis -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
constrain_built_tree

# tiles against the band
source flow/core/balance.tcl
set estimate {estimate_parasitics -placement}
trim_taps
balance_tiles BUFx4_ASAP7_75t_SL [expr {$column_x + 4}] [expr {$middle - 0.5}]

set_dont_touch [get_cells {clock_root* clock_trunk* clock_north_* clock_south_* clock_tap_*}]
detailed_placement
estimate_parasitics -placement
constrain_built_tree

# repairs at both corners
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
foreach tile [concat $north $south] {
  puts [format "cts: %s arrives %.1f ps at ss" [get_full_name [lindex $tile 0]] \
    [rise_arrival [lindex $tile 0] ss]]
}
puts [format "cts: band mean %.1f ps at ss, %.1f ps at ff" [mean_clock_arrival clk ss] \
  [mean_clock_arrival clk ff]]

save_stage
