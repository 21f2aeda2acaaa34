source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# buffer_ports passes over inputs under case analysis (scan_en): each such input that still drives more
# than one cell, or a cell that is no buffer, gets a buffer of its own here
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer_[$bterm getName] -net_name [$bterm getName]_buffered
}

# slew, capacitance and fanout, which also builds the tree behind the scan enable buffer
repair_design

detailed_placement
improve_placement
check_placement -verbose
global_connect

save_stage
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(OUT_DB)].v
