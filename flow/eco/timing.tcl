source flow/core/corners.tcl
constrain_built_tree
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

# paths through the nets that the patch touched, at both corners
set block [ord::get_db_block]
set touched_nets {}
set file [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  lappend touched_nets [get_nets $name]
}
close $file

# slacks of the paths are in the libraries' unit, picoseconds
proc touched_slack {check corner} {
  set worst {}
  foreach net $::touched_nets {
    foreach path [find_timing_paths -through $net -path_delay $check -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path]
      }
    }
  }
  return $worst
}

proc report_touched {} {
  set misses {}
  foreach corner {ss ff} {
    foreach {check margin} {max 0 min 0} {
      lassign [touched_slack $check $corner] slack path
      if {$slack eq ""} {
        error "eco: no timed path through the touched nets at $corner"
      }
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts [format "eco: touched paths at %s, worst %s slack %.1f ps, design %.1f ps" $corner $kind \
        $slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
      if {$slack < $margin} {
        lappend misses [list $kind $corner $path]
      }
    }
  }
  return $misses
}

# A setup miss on a touched path takes the fastest flavour of each new cell on it, which has the same
# footprint and pins, so nothing is placed or routed again. A hold miss would need a delay cell and
# a new route, which this stage does not make.
set misses [report_touched]
foreach miss $misses {
  lassign $miss kind corner path
  if {$kind eq "hold"} {
    error "eco: a touched path misses hold at $corner"
  }
  foreach pin [get_property $path points] {
    set instance [$block findInst [get_full_name [get_cells -of_objects [get_property $pin pin]]]]
    if {$instance ne "NULL" && [string match eco_* [$instance getName]]} {
      set master [[ord::get_db] findMaster [regsub {_R$} [[$instance getMaster] getName] _SL]]
      $instance swapMaster $master
      puts "eco: [$instance getName] swapped to [$master getName]"
    }
  }
}
if {[llength $misses]} {
  extract_parasitics -ext_model_file $rules -for_timing
  if {[llength [report_touched]]} {
    error "eco: touched paths still miss"
  }
}

save_stage
