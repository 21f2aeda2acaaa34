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
foreach spef [list $::env(SPEF_TOP) $::env(SPEF_BLOCK)] {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
}
read_spef $::env(SPEF_TOP)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(SPEF_BLOCK)
}

# activity of the run's measured window
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "activity annotation not reported"
}

set scene [sta::cmd_scene]

# kind of a library cell
proc cell_kind {lib_cell} {
  if {[get_property $lib_cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  return logic
}

# a library pin's capacitance in fF, the larger of rise and fall
proc pin_capacitance {liberty_port} {
  global scene pin_caps
  if {![dict exists $pin_caps $liberty_port]} {
    dict set pin_caps $liberty_port [expr {[sta::LibertyPort_capacitance $liberty_port $scene max] * 1e15}]
  }
  return [dict get $pin_caps $liberty_port]
}

set kinds [dict create]
set pin_caps [dict create]
set instances {}
set registers {}

# power of every leaf cell
set total 0.0
set internal 0.0
set switching 0.0
set leakage 0.0
set table [open $::env(CELLS) w]
puts $table "instance cell kind clock_pin internal_w switching_w leakage_w"
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set cell [get_property $instance ref_name]
  if {![dict exists $kinds $cell]} {
    dict set kinds $cell [cell_kind [get_lib_cells -of_objects $instance]]
  }
  set kind [dict get $kinds $cell]
  set clock_pin -
  if {$kind in {register clock_gate}} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        set clock_pin [get_property $pin lib_pin_name]
      }
    }
  }
  if {$kind eq "register"} {
    lappend registers $instance
  }
  lappend instances $instance
  set power [sta::instance_power $instance $scene]
  set internal [expr {$internal + [lindex $power 0]}]
  set switching [expr {$switching + [lindex $power 1]}]
  set leakage [expr {$leakage + [lindex $power 2]}]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [format "%s %s %s %s %.6e %.6e %.6e" [get_full_name $instance] $cell $kind $clock_pin {*}[lrange $power 0 2]]
}
puts $table "end"
close $table

# Each net is listed once, from its leaf driver or top-level input port, with its loads across the
# hierarchy. Capacitances are in fF, and the activity in transitions per second.
set drivers {}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    foreach pin [sta::net_connected_pins_sorted $net] {
      if {[get_property $pin is_port] && [get_full_name $pin] eq [get_full_name $port]} {
        lappend drivers $pin
      }
    }
  }
}
foreach instance $instances {
  lappend drivers {*}[get_pins -of_objects $instance -filter "direction == output"]
}
set table [open $::env(NETS) w]
puts $table "driver net transitions_per_s pin_cap_ff wire_cap_ff loads (load cap_ff)..."
set nets 0
foreach driver $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads {}
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[get_full_name $pin] eq [get_full_name $driver]} {
      continue
    }
    if {[get_property $pin is_port]} {
      lappend loads [get_full_name $pin] -
    } else {
      lappend loads [get_full_name $pin] [format %.4f [pin_capacitance [get_property $pin liberty_port]]]
    }
  }
  puts $table [format "%s %s %.6e %.4f %.4f %d %s" [get_full_name $driver] [get_full_name $net] \
    [lindex [get_property $driver activity] 0] [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}] \
    [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}] [expr {[llength $loads] / 2}] [join $loads]]
  incr nets
}
puts $table "end"
close $table

report_power -format json -digits 4 > $::env(REPORT)

# Registers a second time with no activity on any pin but the clock, each pin keeping its duty so that
# state-dependent clock power and leakage stay as they were. What remains is the clock pin's share.
# Pins are set in groups of equal duty, because one call for each pin ran for over half an hour.
set quiet_pins [dict create]
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {![get_property [get_property $pin liberty_port] is_clock]} {
      dict lappend quiet_pins [lindex [get_property $pin activity] 1] $pin
    }
  }
}
dict for {duty pins} $quiet_pins {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set table [open $::env(REGISTERS) w]
puts $table "instance internal_w switching_w leakage_w"
foreach register $registers {
  puts $table [format "%s %.6e %.6e %.6e" [get_full_name $register] {*}[lrange [sta::instance_power $register $scene] 0 2]]
}
puts $table "end"
close $table

set result [open $::env(RESULT) w]
puts $result "run $::env(RUN)"
puts $result "annotated_pins $annotated"
puts $result "unannotated_pins $unannotated"
puts $result "cells [llength $instances]"
puts $result "registers [llength $registers]"
puts $result "nets $nets"
puts $result [format "total_mw %.4f" [expr {$total * 1e3}]]
puts $result [format "internal_mw %.4f" [expr {$internal * 1e3}]]
puts $result [format "switching_mw %.4f" [expr {$switching * 1e3}]]
puts $result [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
puts $result "end"
close $result
