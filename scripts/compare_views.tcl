set_thread_count $::env(THREADS)

# design: the top with its tiles' netlists and parasitics, or the top's timing view in a shell
foreach library $::env(LIBS) {
  read_liberty $library
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $::env(TOP)

if {$::env(VIEW) eq "flat"} {
  set blocks [get_cells -filter "ref_name == xbar_tile" *]
  if {[llength $blocks] != 8} {
    error "[llength $blocks] tiles linked, 8 expected"
  }
  read_spef $::env(SPEF_TOP)
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(SPEF_BLOCK)
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation not reported"
  }

  # The open outputs of spare cells drive no net, so they have nothing to annotate. A listed pin
  # counts as open only if the design finds it and it has no net.
  set section ""
  foreach line [split $annotation \n] {
    if {[string match "Found*partially*" $line]} {
      set section partial
    } elseif {[string match "Found*" $line]} {
      set section unannotated
    } elseif {$section eq "unannotated" && [regexp {(^|/)spare_[^/]+/[A-Z]+$} [string trim $line]]} {
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr unannotated -1
      }
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  if {$unannotated > 0.01 * $nets} {
    error "$unannotated of $nets nets without parasitics"
  }
} elseif {$::env(VIEW) eq "model"} {
  set block [get_cells u_block]
  if {[get_property $block ref_name] ne "xbar_core" || ![get_property $block is_macro]} {
    error "the shell's block is not linked to the timing view"
  }
  set unlinked [expr {[llength [get_ports *]] - [llength [get_pins -of_objects $block]]}]
  if {$unlinked != 0} {
    error "$unlinked ports of the shell have no pin in the timing view"
  }
} else {
  error "VIEW must be flat or model, not $::env(VIEW)"
}

# Both views get the same bare constraints: every port against the clock at its own pin with no
# delay outside, so that a setup slack is the time left in the period and a hold slack the margin
# over the clock edge. The model's setup and hold arcs already hold the block's derates, while its
# clock-to-output arcs take them from this session, as they will from the chip's.
create_clock -name clk -period $::env(CLOCK_PS) [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set data_inputs [get_ports -quiet * -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports apb_clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

set apb_ports [get_ports {apb_p* apb_rst_n scan_in[35] scan_out[35]}]
set core_ports [get_ports {ig_* eg_* core_ready rst_n scan_en scan_in* scan_out*}]
set core_ports [lsearch -all -inline -not -exact $core_ports [get_ports {scan_in[35]}]]
set core_ports [lsearch -all -inline -not -exact $core_ports [get_ports {scan_out[35]}]]
foreach {clock ports} [list clk $core_ports apb_clk $apb_ports] {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# ports compared, a few of each interface at both ends of the die and near the band
set compared {
  ingress {ig_req[0] ig_req[287] ig_req[575] ig_data[0] ig_data[792] ig_data[1535] ig_grant_valid[0]
    ig_grant_valid[23] ig_grant_port[0] ig_grant_port[119] ig_frame}
  egress {eg_data[0] eg_data[400] eg_data[767] eg_valid[0] eg_first[23] eg_credit[0] eg_credit[23]
    core_ready}
  apb {apb_psel apb_penable apb_paddr[2] apb_pwdata[0] apb_prdata[0] apb_pready}
  scan {scan_en scan_in[0] scan_in[31] scan_in[32] scan_in[35] scan_out[0] scan_out[31] scan_out[32]
    scan_out[35]}
}

# slacks in the session's time unit, none where no path is timed
set result [open $::env(RESULT) w]
puts $result "view $::env(VIEW)"
puts $result "corner $::env(CORNER)"
foreach {group ports} $compared {
  foreach port $ports {
    set object [get_ports -quiet $port]
    if {$object eq ""} {
      error "no port $port"
    }
    set values {}
    foreach side {slack_max slack_min} {
      set value [get_property $object $side]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend values none
      } else {
        lappend values [format %.1f $value]
      }
    }
    puts $result "port $port $group [lindex $values 0] [lindex $values 1]"
  }
}

# Clock insertion of the flat view, from an ideal edge at each clock pin to the registers, midway
# between early and late arrival. The band's port registers capture from a data input or launch to
# a data output, with the scan ports and resets left out, since they reach every register. The
# fanout search stops at the tiles' pins, so the tiles' port registers are found by name: the link
# input registers and the row output registers.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

if {$::env(VIEW) eq "flat"} {
  set port_cells {}
  set data_in [get_ports {ig_req* ig_data* eg_credit* apb_p*} -filter "direction == input"]
  set data_out [get_ports {ig_grant* ig_frame eg_* core_ready apb_p*} -filter "direction == output"]
  foreach pin [concat [get_fanout -from $data_in -endpoints_only] [get_fanin -to $data_out -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  foreach clock {clk apb_clk} {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set level [expr {[regexp {^u_tile\\?\[\d\\?\]} $name] ? "tiles" : "band"}]
      dict lappend groups all $time
      dict lappend groups $level $time
      if {[dict exists $port_cells $name] || [string match {*link_q*} $name]
          || [string match {*u_row.out_q*} $name]} {
        dict lappend groups ${level}_ports $time
      }
    }
    if {![dict exists $groups all]} {
      error "no register of $clock has an arrival"
    }
    foreach group {all band band_ports tiles tiles_ports} {
      if {[dict exists $groups $group]} {
        set times [dict get $groups $group]
        puts $result [format "insertion %s %s %d %.1f %.1f %.1f" $clock $group [llength $times] \
          [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [tcl::mathfunc::max {*}$times]]
      }
    }
  }
}
puts $result "end"
close $result
