source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set report $::env(REPORT_DIR)/eco.txt

proc timing_summary {title} {
  global report corner_libraries
  set file [open $report a]
  puts $file $title
  foreach corner [dict keys $corner_libraries] {
    puts $file [format "  %-3s setup %8.1f ps  hold %8.1f ps" $corner [corner_slack $corner max] \
      [corner_slack $corner min]]
  }
  close $file
}

# worst slack of a corner over its path groups
proc corner_slack {corner side} {
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay $side -format slack_only
  set text [sta::redirect_string_end]
  set worst inf
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  regexp -all {VIOLATED} [sta::redirect_string_end]
}

# Hold is aimed a few picoseconds above zero, since it reads that much worse in flat timing at the top.
set setup_margin 0.0
set hold_margin 5.0

file delete $report
extract_parasitics -ext_model_file $rules -for_timing
timing_summary "routed, extracted"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [limit_violations]

if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
  set file [open $report a]
  puts $file "no repair: setup, hold and the electrical limits are met"
  close $file
} else {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # the repairs run on the extracted parasitics, and the global routes follow the changed nets
  global_route -start_incremental
  if {$limits} {
    repair_design
  }
  repair_timing -setup -setup_margin [expr {$setup_margin + 5.0}]
  repair_timing -hold -hold_margin [expr {$hold_margin + 3.0}]
  detailed_placement

  # Every net on a new, resized or moved cell loses its detailed wires and is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

  set file [open $report a]
  puts $file "repair: [dict size $touched] nets routed again"
  close $file
  extract_parasitics -ext_model_file $rules -for_timing
  timing_summary "after the repair, extracted"
}

save_stage
