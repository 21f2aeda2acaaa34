set_thread_count $::env(THREADS)

# slow corner libraries, the first one sets the units
foreach library $::env(LIBS_SLOW) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE)

# sources
read_rtl -top $::env(DESIGN_TOP) $::env(RTL_FILES)
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach library $::env(BLACKBOX_LIBS) {
  read_liberty $library
}

# units stay modules until they are counted
if {$::env(UNITS) ne ""} {
  set_keep_hierarchy $::env(UNITS)
}

# registers as the RTL writes them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates placed in the RTL stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $::env(STAGES_DIR)

report_results
report_cell_usage > $::env(REPORT_DIR)/cells_by_module.txt
report_checks -path_count 20 > $::env(REPORT_DIR)/paths.txt
report_estimate -path_count 4 > $::env(REPORT_DIR)/estimate.txt

# count by unit, from the first level of the instance names
set units [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  regsub {[./\[$].*} $name {} unit
  if {$unit eq "" || [string index $name 0] eq "_"} {
    set unit "(top)"
  }
  set kind logic
  set reference [get_property $cell ref_name]
  if {[string match "*DFF*" $reference]} {
    set kind registers
  } elseif {[string match "ICG*" $reference]} {
    set kind gates
  } elseif {$reference in $::env(BLACKBOXES)} {
    set kind blocks
  }
  dict incr units "$unit $kind"
}
set report [open $::env(REPORT_DIR)/cells_by_unit.txt w]
puts $report [format "%-24s %9s %9s %9s %9s %9s" unit cells registers gates logic blocks]
set total {0 0 0 0 0}
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
  set counts {}
  foreach kind {registers gates logic blocks} {
    lappend counts [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
  }
  lassign $counts registers gates logic blocks
  set row [list [expr {$registers + $gates + $logic + $blocks}] $registers $gates $logic $blocks]
  set total [lmap a $total b $row {expr {$a + $b}}]
  puts $report [format "%-24s %9d %9d %9d %9d %9d" $unit {*}$row]
}
puts $report [format "%-24s %9d %9d %9d %9d %9d" total {*}$total]
close $report

write_netlist -flat -paths $::env(NETLIST)
