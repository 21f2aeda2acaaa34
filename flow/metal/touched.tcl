set_thread_count $::env(THREADS)

# the paths through the nets that the metal change routed again, in one mode at one corner
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(IN_FILE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set file [open $::env(TOUCHED_NETS)]
set names [split [string trim [read $file]] \n]
close $file

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report [format "design setup wns %.1f ps hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Tie nets carry a constant and time nothing. Every other touched net must lie on a timed path.
set worst [dict create max {} min {}]
set untimed {}
foreach name $names {
  if {[string match spare_*_tie $name]} {
    continue
  }
  foreach check {max min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
      lappend untimed "$name $check"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts $report [format "net %s %s %.1f ps from %s to %s" $name $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set current [dict get $worst $check]
    if {$current eq "" || $slack < [lindex $current 0]} {
      dict set worst $check [list $slack $name]
    }
  }
}
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  lassign [dict get $worst $check] slack name
  if {$slack eq ""} {
    error "touched: no timed path through the touched nets"
  }
  puts $report [format "touched %s worst %.1f ps through %s" $kind $slack $name]
}
foreach entry $untimed {
  puts $report "untimed $entry"
}
close $report
