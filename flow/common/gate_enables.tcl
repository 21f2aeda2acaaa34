source flow/common/open.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# worst setup slack into the enables of the tile's root gate and row gates, at each corner
proc enable_slack {corner pins} {
  set worst inf
  set where ""
  foreach path [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq "inf"} {
    error "no path into $pins at $corner"
  }
  return [list $worst $where]
}

set root [get_pins u_root_gate.u_icg/ENA]
set rows [get_pins g_row*.u_row.u_row_gate.u_icg/ENA]
if {[llength $rows] != 24} {
  error "[llength $rows] row gate enables found, 24 expected"
}
set report [open $::env(REPORT) w]
foreach corner [dict keys $corner_libraries] {
  foreach {name pins} [list root $root row $rows] {
    lassign [enable_slack $corner $pins] slack where
    puts $report [format "%s gate enable %s setup %.1f ps at %s" $name $corner $slack $where]
  }
}
close $report
