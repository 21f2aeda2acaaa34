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

# parasitics of each level, the block's once for each of its instances
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
}
if {$::env(SPEF_BLOCK) ne ""} {
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(SPEF_BLOCK)
  }
}

# activity of the run's measured window
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "activity annotation not reported"
}

# The power of every leaf cell is summed, so that each of the eight blocks counts with its own
# activity. Cells under a block instance have a hierarchical name. Each cell's power and the
# transitions per second on its outputs go to the instance table, from which the units are summed.
set scene [sta::cmd_scene]
set total 0.0
set internal 0.0
set switching 0.0
set leakage 0.0
set block_total 0.0
set cells 0
set table [open $::env(INSTANCES) w]
puts $table "instance internal_w switching_w leakage_w output_transitions_per_s outputs"
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set name [get_full_name $instance]
  set power [sta::instance_power $instance $scene]
  set internal [expr {$internal + [lindex $power 0]}]
  set switching [expr {$switching + [lindex $power 1]}]
  set leakage [expr {$leakage + [lindex $power 2]}]
  set total [expr {$total + [lindex $power 3]}]
  if {[string first / $name] >= 0} {
    set block_total [expr {$block_total + [lindex $power 3]}]
  }
  set transitions 0.0
  set outputs 0
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set transitions [expr {$transitions + [lindex [get_property $pin activity] 0]}]
    incr outputs
  }
  puts $table [format "%s %.6e %.6e %.6e %.6e %d" $name {*}[lrange $power 0 2] $transitions $outputs]
  incr cells
}
puts $table "end"
close $table

report_power -format json -digits 4 > $::env(REPORT)

set result [open $::env(RESULT) w]
puts $result "run $::env(RUN)"
puts $result "parasitics_top [expr {$::env(SPEF_TOP) eq "" ? "none" : "extracted"}]"
puts $result "parasitics_block [expr {$::env(SPEF_BLOCK) eq "" ? "none" : "extracted"}]"
puts $result "annotated_pins $annotated"
puts $result "unannotated_pins $unannotated"
puts $result "cells $cells"
puts $result [format "total_mw %.4f" [expr {$total * 1e3}]]
puts $result [format "internal_mw %.4f" [expr {$internal * 1e3}]]
puts $result [format "switching_mw %.4f" [expr {$switching * 1e3}]]
puts $result [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
puts $result [format "blocks_mw %.4f" [expr {$block_total * 1e3}]]
puts $result "end"
close $result
