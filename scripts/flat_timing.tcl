set_thread_count $::env(THREADS)

# netlists, the block's linked into the top
foreach library $::env(LIBS) {
  read_liberty $library
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $::env(TOP)

set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
if {[llength $blocks] != $::env(BLOCK_COUNT)} {
  error "[llength $blocks] instances of $::env(BLOCK) linked, $::env(BLOCK_COUNT) expected"
}

# parasitics of each level, the block's once for each of its instances
proc read_parasitics {} {
  if {$::env(SPEF_TOP) ne ""} {
    read_spef $::env(SPEF_TOP)
  }
  if {$::env(SPEF_BLOCK) ne ""} {
    foreach block [get_cells -filter "ref_name == $::env(BLOCK)" *] {
      read_spef -path [get_full_name $block] $::env(SPEF_BLOCK)
    }
  }
}

# The parasitics are read again after the constraints, because a load set by the constraints is
# timed wrongly until they are.
read_parasitics
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation not reported"
}

# The open outputs of spare cells drive no net, so they have nothing to annotate. A listed pin counts
# as open only if the design finds it and it has no net.
set spare_open 0
set section ""
foreach line [split $annotation \n] {
  if {[string match "Found*partially*" $line]} {
    set section partial
  } elseif {[string match "Found*" $line]} {
    set section unannotated
  } elseif {$section eq "unannotated" && [regexp {(^|/)spare_[^/]+/[A-Z]+$} [string trim $line]]} {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr spare_open
    }
  }
}
set unannotated [expr {$unannotated - $spare_open}]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# worst setup and hold at the registers of the top and of each block instance
foreach pin [all_registers -data_pins] {
  set group top
  regexp {^([^/]+)/} [get_full_name [get_cells -of_objects $pin]] -> group
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {![info exists worst($side,$group)] || $slack < $worst($side,$group)} {
      set worst($side,$group) $slack
    }
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(PATHS)

# The tiles' root and row clock gates take their enables from the top, and their budgets are split
# between the levels, so the worst whole path through each of those tile pins is kept beside the rest.
set boundary [file rootname $::env(PATHS)]_boundary.txt
set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
report_checks -path_delay max -through [get_pins -of_objects $blocks -filter "name == clk_en"] -digits 1 \
  > $boundary
report_checks -path_delay max -through [get_pins -of_objects $blocks -filter "name =~ drain_start*"] -digits 1 \
  >> $boundary

set result [open $::env(RESULT) w]
puts $result "mode $::env(MODE)"
puts $result "corner $::env(CORNER)"
puts $result "clocks $::env(CLOCKS)"
puts $result "parasitics_top [expr {$::env(SPEF_TOP) eq "" ? "none" : "extracted"}]"
puts $result "parasitics_block [expr {$::env(SPEF_BLOCK) eq "" ? "none" : "extracted"}]"
puts $result "instances [llength [get_cells -hierarchical *]]"
puts $result "nets [llength [get_nets -hierarchical *]]"
puts $result "unannotated_drivers $unannotated"
puts $result "spare_open_outputs $spare_open"
puts $result "partial_drivers $partial"
puts $result [format "setup_wns %.1f" $setup_wns]
puts $result [format "setup_tns %.1f" $setup_tns]
puts $result [format "hold_wns %.1f" $hold_wns]
puts $result [format "hold_tns %.1f" $hold_tns]
foreach key [lsort -dictionary [array names worst]] {
  lassign [split $key ,] side group
  puts $result [format "%s_wns:%s %.1f" [dict get {max setup min hold} $side] [string map {\\ {}} $group] $worst($key)]
}

# insertion delay of the core clock at the rising-edge registers of both levels, midway between early
# and late arrival, once the trees are propagated, over all registers and by group (the top's own
# registers, then each block instance)
if {$::env(CLOCKS) eq "propagated"} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      set time [expr {($early + $late) / 2.0}]
      lappend arrivals $time
      set group top
      regexp {^([^/]+)/} [get_full_name [get_cells -of_objects $pin]] -> group
      dict lappend groups $group $time
    }
  }
  if {[llength $arrivals] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $result [format "insertion_clk %d %.1f %.1f %.1f" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      $mean [tcl::mathfunc::max {*}$arrivals]]
    foreach group [lsort -dictionary [dict keys $groups]] {
      set times [dict get $groups $group]
      puts $result [format "insertion_clk:%s %d %.1f %.1f %.1f" [string map {{\\} {} { } {}} $group] [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
}
puts $result "end"
close $result
