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

read_sdc $::env(SDC)
read_spef $::env(SPEF_TOP)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(SPEF_BLOCK)
}

# activity of the full-load run's measured window
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "activity annotation not reported"
}

# power of every leaf cell, under its flat name without escapes
set scene [sta::cmd_scene]
set total 0.0
set cells 0
set table [open $::env(TABLE) w]
puts $table "instance power_w"
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set power [lindex [sta::instance_power $instance $scene] 3]
  set total [expr {$total + $power}]
  puts $table [format "%s %.6e" [string map {\\ {}} [get_full_name $instance]] $power]
  incr cells
}
puts $table "end"
close $table

set result [open $::env(RESULT) w]
puts $result "activity $::env(ACTIVITY)"
puts $result "annotated_pins $annotated"
puts $result "unannotated_pins $unannotated"
puts $result "cells $cells"
puts $result [format "total_mw %.4f" [expr {$total * 1e3}]]
puts $result "end"
close $result
