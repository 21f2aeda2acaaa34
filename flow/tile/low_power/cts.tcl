source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 ohm/um, while the upper levels of the tree run on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# One tree from the clock pin through the root gate and below it the link, row and entry gates. Below
# 35 ps of skew the builder pads the branches beside the entry gates with about 110 buffers, which run
# whenever their row gate is open. The port registers keep their skew well inside the 5% bar, and the
# slew aim still leaves room below the 60 ps limit at the typical corner.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 35 \
  -max_slew 55
report_cts -out_file $::env(REPORT_DIR)/cts.txt

# The builder speeds some gates up with SLVT, whose clock pins take about twice the energy of LVT.
# Each goes back to its LVT twin before repair, which moves a branch by a few picoseconds.
set slvt_gates 0
foreach inst [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_SL" *] {
  set master [get_property $inst ref_name]
  replace_cell $inst [regsub {_SL$} $master _L]
  incr slvt_gates
}
puts "clock gates taken from SLVT to LVT: $slvt_gates"

# Below each row gate the builder drives the leaves of entry gates with BUFx6f and larger, which run
# whenever the row drains. A leaf holds about ten gate and register clock pins on some 20 um of wire,
# which a BUFx4 drives within the slew aim for a third less internal energy and half the input load.
proc row_tree_buffers {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkbuf* [get_full_name $cell]]} {
      lappend found $cell
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[row_tree_buffers [get_nets -of_objects $output]]
    }
  }
  return $found
}
set resized 0
set row_buffers 0
foreach gate [get_cells -filter "ref_name =~ ICG*" g_row*.u_row.u_row_gate.u_icg] {
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  foreach buffer [row_tree_buffers $gated] {
    incr row_buffers
    if {[regexp {^BUF(x6f|x8|x12f)_ASAP7_75t_L$} [get_property $buffer ref_name]]} {
      replace_cell $buffer BUFx4_ASAP7_75t_L
      incr resized
    }
  }
}
puts "row tree buffers sized down to BUFx4: $resized of $row_buffers"

# the port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set report $::env(REPORT_DIR)/cts_timing.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# Setup first, then hold, at the slow, fast and typical corners. The margins cover what routing and
# extraction still move, and hold inside the tile reads a few picoseconds worse in flat timing at the top.
repair_timing -setup -setup_margin 20
# The clock gate enables from the ports carry the tile's tightest setup paths, and a hold buffer on a
# port net delays the enable with the registers that needed it. Hold is mended on the register branches.
set_dont_touch [get_nets -of_objects [get_ports {drain_start* clk_en}]]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage
