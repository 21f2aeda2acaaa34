# Arguments: the output folder, then optionally the tile's floorplan DEF, whose die gives the
# outline. Without it the outline is the planned one, twice as wide as tall.

set out_dir [lindex $argv 0]
set width 115.02
set height 57.51
if {[llength $argv] >= 2} {
  set def [open [lindex $argv 1]]
  set text [read $def]
  close $def
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($units)}]
  set height [expr {($y1 - $y0) / double($units)}]
}
file mkdir $out_dir

# pins by edge, in order along the edge
set west {}
for {set i 0} {$i < 192} {incr i} { lappend west "in_data\[$i\] INPUT" }
set east {}
for {set j 0} {$j < 96} {incr j} { lappend east "out_data\[$j\] OUTPUT" }
set south {}
for {set j 0} {$j < 24} {incr j} {
  lappend south "sel_valid\[$j\] INPUT"
  for {set b 0} {$b < 5} {incr b} { lappend south "sel_port\[[expr {5 * $j + $b}]\] INPUT" }
  lappend south "drain_start\[$j\] INPUT" "in_enable\[$j\] INPUT"
  if {$j == 11} {
    lappend south "clk INPUT" "clk_en INPUT" "rst INPUT" "scan_en INPUT"
    for {set c 0} {$c < 4} {incr c} { lappend south "scan_in\[$c\] INPUT" "scan_out\[$c\] OUTPUT" }
  }
}

proc fmt {value} { return [format %.3f $value] }

set lef [open $out_dir/xbar_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO xbar_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xbar_tile 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"

proc pin {lef name direction layer rect} {
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $lef "        RECT [join [lmap v $rect {fmt $v}]] ;\n    END\n  END $name"
}

# west and east pins on M4 tracks, spread over the edge
set depth 0.3
set step [expr {floor($height / [llength $west] / 0.048) * 0.048}]
set first [expr {($height - $step * ([llength $west] - 1)) / 2.0}]
set k 0
foreach item $west {
  set y [expr {$first + $k * $step}]
  pin $lef [lindex $item 0] [lindex $item 1] M4 [list 0 [expr {$y - 0.012}] $depth [expr {$y + 0.012}]]
  incr k
}
set step [expr {floor($height / [llength $east] / 0.048) * 0.048}]
set first [expr {($height - $step * ([llength $east] - 1)) / 2.0}]
set k 0
foreach item $east {
  set y [expr {$first + $k * $step}]
  pin $lef [lindex $item 0] [lindex $item 1] M4 [list [expr {$width - $depth}] [expr {$y - 0.012}] $width [expr {$y + 0.012}]]
  incr k
}

# south pins on M5, centred, four tracks apart
set step 0.192
set first [expr {($width - $step * ([llength $south] - 1)) / 2.0}]
set k 0
foreach item $south {
  set x [expr {$first + $k * $step}]
  pin $lef [lindex $item 0] [lindex $item 1] M5 [list [expr {$x - 0.012}] 0 [expr {$x + 0.012}] $depth]
  incr k
}

# supply straps on M6 across the whole tile
set strap_width 0.288
set strap_pitch 5.4
set straps {VDD {} VSS {}}
for {set y 0.513} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
  dict lappend straps VDD $y
  if {$y + $strap_pitch / 2 + $strap_width < $height} {
    dict lappend straps VSS [expr {$y + $strap_pitch / 2}]
  }
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach y [dict get $straps $net] {
    puts $lef "        RECT 0.000 [fmt $y] [fmt $width] [fmt [expr {$y + $strap_width}]] ;"
  }
  puts $lef "    END\n  END $net"
}

# obstructions: everything up to M6, leaving the pin ends and the straps open
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
}
puts $lef "    LAYER M4 ;\n      RECT [fmt $depth] 0.000 [fmt [expr {$width - $depth}]] [fmt $height] ;"
puts $lef "    LAYER M5 ;\n      RECT 0.000 [fmt $depth] [fmt $width] [fmt $height] ;"
puts $lef "    LAYER M6 ;"
set edges [lsort -real [concat [dict get $straps VDD] [dict get $straps VSS]]]
set bottom 0.0
foreach y $edges {
  set top [expr {$y - 0.1}]
  if {$top > $bottom} { puts $lef "      RECT 0.000 [fmt $bottom] [fmt $width] [fmt $top] ;" }
  set bottom [expr {$y + $strap_width + 0.1}]
}
puts $lef "      RECT 0.000 [fmt $bottom] [fmt $width] [fmt $height] ;"
puts $lef "  END\nEND xbar_tile\n\nEND LIBRARY"
close $lef

# Liberty at SS: inputs get setup from the plan's boundary budgets (period minus the budget outside
# the tile minus setup uncertainty), outputs a clock-to-output of the same share, so that the top's
# paths are held to the budgets outside the tile.
set period 1111
set uncertainty 33
set inside_in_data [expr {$period - 600 - $uncertainty}]
set inside_select [expr {$period - 700 - $uncertainty}]
set inside_clk_en [expr {$period - 600 - $uncertainty}]
set inside_out_data [expr {$period - 600 - $uncertainty}]

set lib [open $out_dir/xbar_tile_ss.lib w]
puts $lib "library (xbar_tile_ss) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;"

foreach {bus bits} {in_data 192 out_data 96 sel_valid 24 sel_port 120 in_enable 24 drain_start 24 scan 4} {
  puts $lib "  type (${bus}_bus) {
    base_type : array;
    data_type : bit;
    bit_width : $bits;
    bit_from : [expr {$bits - 1}];
    bit_to : 0;
  }"
}

proc constraint {lib value} {
  foreach type {setup_rising hold_rising} number [list $value 10] {
    puts $lib "      timing () {
        related_pin : \"clk\";
        timing_type : $type;
        rise_constraint (scalar) { values (\"$number\"); }
        fall_constraint (scalar) { values (\"$number\"); }
      }"
  }
}

proc launch {lib value} {
  puts $lib "      timing () {
        related_pin : \"clk\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$value\"); }
        cell_fall (scalar) { values (\"$value\"); }
        rise_transition (scalar) { values (\"20\"); }
        fall_transition (scalar) { values (\"20\"); }
      }"
}

puts $lib "  cell (xbar_tile) {
    area : [fmt [expr {$width * $height}]];
    is_macro_cell : true;
    dont_use : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }"

foreach {name kind budget} [list \
    in_data in_data $inside_in_data sel_valid sel_valid $inside_select sel_port sel_port $inside_select \
    in_enable in_enable $inside_select drain_start drain_start $inside_select scan_in scan $inside_select] {
  puts $lib "    bus ($name) {\n      bus_type : ${kind}_bus;\n      direction : input;\n      capacitance : 1.0;"
  constraint $lib $budget
  puts $lib "    }"
}
foreach {name budget} [list clk_en $inside_clk_en rst $inside_select scan_en $inside_select] {
  puts $lib "    pin ($name) {\n      direction : input;\n      capacitance : 1.0;"
  constraint $lib $budget
  puts $lib "    }"
}
foreach {name kind} {out_data out_data scan_out scan} {
  puts $lib "    bus ($name) {\n      bus_type : ${kind}_bus;\n      direction : output;\n      max_capacitance : 40;"
  launch $lib $inside_out_data
  puts $lib "    }"
}
puts $lib "  }\n}"
close $lib
