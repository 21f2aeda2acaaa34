set_thread_count $::env(THREADS)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values (per micron at
# minimum width). Liberty is read first, because the values are in its units.
foreach {layer resistance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    error "$layer has no resistance after set_layer_rc"
  }
}

# leaf power of the full-load run, by flat name
set power [dict create]
set table [open $::env(TABLE)]
if {[gets $table] ne "instance power_w"} {
  error "$::env(TABLE): no header"
}
set complete 0
while {[gets $table line] >= 0} {
  if {$line eq "end"} {
    set complete 1
    break
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "$::env(TABLE): line not understood: $line"
  }
  dict set power [lindex $line 0] [lindex $line 1]
}
close $table
if {!$complete} {
  error "$::env(TABLE): no end line"
}

# a hardened block's power is the sum of its leaves
set block_power [dict create]
dict for {name watts} $power {
  set slash [string first / $name]
  if {$slash > 0} {
    set owner [string range $name 0 [expr {$slash - 1}]]
    set sum [expr {[dict exists $block_power $owner] ? [dict get $block_power $owner] : 0.0}]
    dict set block_power $owner [expr {$sum + $watts}]
  }
}

# Each net is fed at its pins: the bump pads on the top's M9 straps, or a block's own supply pins. At
# the top, every feed point of the bump plan must lie on a pad of its net, and every pad must hold one.
set result [open $::env(OUT)/result.txt w]
foreach net {VDD VSS} {
  set pads($net) {}
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pads($net) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pads($net)] == 0} {
    error "$net has no pins to feed it"
  }
  puts $result "sources $net [llength $pads($net)] [lsort -unique [lmap pad $pads($net) {lindex $pad 0}]]"
}
if {[info exists ::env(BUMPS)] && $::env(BUMPS) ne ""} {
  set bumps [open $::env(BUMPS)]
  set count 0
  set fed {}
  while {[gets $bumps line] >= 0} {
    if {![regexp {^(VDD|VSS) ([0-9.]+) ([0-9.]+) (.*)$} $line -> net x y points]} {
      error "$::env(BUMPS): line not understood: $line"
    }
    foreach point [regexp -all -inline {\[[^]]*\]} $points] {
      lassign [string map {\" "" , " " \[ "" \] ""} $point] layer point_x point_y
      set px [expr {round($point_x * $dbu)}]
      set py [expr {round($point_y * $dbu)}]
      set hit -1
      for {set index 0} {$index < [llength $pads($net)]} {incr index} {
        lassign [lindex $pads($net) $index] pad_layer left bottom right top
        if {$pad_layer eq $layer && $px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
          set hit $index
        }
      }
      if {$hit < 0} {
        error "bump $net at $x $y: feed point $point_x $point_y lies on no pin of $net"
      }
      lappend fed "$net $hit"
    }
    incr count
  }
  close $bumps
  foreach net {VDD VSS} {
    for {set index 0} {$index < [llength $pads($net)]} {incr index} {
      if {"$net $index" ni $fed} {
        error "pin of $net at [lindex $pads($net) $index] holds no feed point of the bump plan"
      }
    }
  }
  puts $result "bumps $count"
}

# die and hardened blocks, for placing the blocks' own maps
set die [$block getDieArea]
puts $result [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $result [format "block %s %s %s %.4f %.4f %.4f %.4f" [string map {\\ {}} [$inst getName]] \
      [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# One analysis for each copy of the level, with its cells' power scaled. A copy is label=prefix, where
# the prefix leads its cells' flat names, or "blocks" for one copy for each block of the power table.
# Cells that no netlist holds (fill, taps) take their own leakage, which is also scaled.
set copies {}
if {$::env(COPIES) eq "blocks"} {
  foreach owner [lsort -dictionary [dict keys $block_power]] {
    lappend copies [list [regsub -all {[^A-Za-z0-9]+} $owner _] $owner/]
  }
} else {
  foreach copy $::env(COPIES) {
    lappend copies [split $copy =]
  }
}
if {[llength $copies] == 0} {
  error "no copy to analyse"
}
set scene [sta::cmd_scene]
set scale $::env(SCALE)
foreach copy $copies {
  lassign $copy label prefix
  set total 0.0
  set matched 0
  set physical 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set key $prefix$name
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![dict exists $block_power $key]} {
        error "block $key has no leaves in the power table"
      }
      set watts [dict get $block_power $key]
      incr matched
    } elseif {[dict exists $power $key]} {
      set watts [dict get $power $key]
      incr matched
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          error "cell $key is not in the power table"
        }
      }
      set watts [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
      incr physical
    }
    set watts [expr {$watts * $scale}]
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  puts $result [format "copy %s %s power_mw %.5f cells %d physical %d" $label [expr {$prefix eq "" ? "-" : $prefix}] \
    [expr {$total * 1e3}] $matched $physical]

  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(OUT)/$label.$net.voltage.csv
  }
}

puts $result "end"
close $result
