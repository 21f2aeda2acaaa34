set block [ord::get_db_block]

# the clock port behind a net, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flip-flop whose D pin a net reaches, through single-load buffers and inverters. Scan inputs
# still share the data nets until the chains are stitched, so they are not counted as loads.
proc next_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flip-flops by clock domain. A synchronizer's first stage and the stage after it form one
# unit of the chain, so that no chain ends on a first stage and the first stage feeds only its own
# second stage. Units carry the location of their first register.
set units [dict create clk {} apb_clk {}]
set followers [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *.stage1* $name]} {
    set second [next_register [[$inst findITerm QN] getNet]]
    if {$second eq ""} {
      error "scan: synchronizer stage $name feeds no single second stage"
    }
    dict set followers $second $inst
  }
}
foreach inst $registers {
  if {[dict exists $followers $inst]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $domain]} {
    error "scan: [$inst getName] is clocked from '$domain'"
  }
  set members [list $inst]
  if {[string match *.stage1* [$inst getName]]} {
    foreach {second first} $followers {
      if {$first eq $inst} {
        lappend members $second
      }
    }
  }
  dict lappend units $domain [concat [centre $inst] [list $members]]
}

# Order units along a serpentine through their bounding box: horizontal stripes of about 2 um,
# an even number of them, so that a chain that starts at the east end also ends there near the
# scan ports.
proc serpentine {items} {
  set low [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set high [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
  set stripe_goal [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set stripes [expr {max(2, 2 * int(ceil(($high - $low + 1) / (2.0 * $stripe_goal))))}]
  set height [expr {($high - $low + 1) / double($stripes)}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set stripe [expr {min($stripes - 1, int(($y - $low) / $height))}]
    set along [expr {$stripe % 2 ? $x : -$x}]
    lappend keyed [list $stripe $along $item]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# The clk domain is cut into horizontal slabs of equal register count, south to north, one chain
# each. The apb_clk domain is one chain.
set chain_count 3
set core_units [lsort -real -index 1 [dict get $units clk]]
set register_total 0
foreach unit $core_units {
  incr register_total [llength [lindex $unit 2]]
}
set chains {}
set slab {}
set slab_registers 0
set boundary 1
foreach unit $core_units {
  lappend slab $unit
  incr slab_registers [llength [lindex $unit 2]]
  if {$boundary < $chain_count && $slab_registers >= $boundary * $register_total / double($chain_count)} {
    lappend chains [serpentine $slab]
    set slab {}
    incr boundary
  }
}
lappend chains [serpentine $slab]
lappend chains [serpentine [dict get $units apb_clk]]

# the port net, with a buffer of its own beside the pin
proc scan_in_net {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$index]
  $buffer setLocation [expr {[$box xMin] - 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $out
  return $out
}

# the buffer that drives the scan output port, held low until now
proc scan_out_driver {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan: scan_out\[$index\] has no driver"
}

# stitch: each register's QN feeds the next one's scan input
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-13s %-8s %6s  %-11s  %-52s %s" chain clock length inversions first last]
set ties {}
foreach chain $chains index [list 32 33 34 35] domain {clk clk clk apb_clk} {
  set previous [scan_in_net $index]
  set members {}
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[llength $members]_$index]
        $qn connect $previous
      }
      lappend members [string map {\\ {}} [$inst getName]]
    }
  }
  set input [scan_out_driver $index]
  set tie [$input getNet]
  $input disconnect
  $input connect $previous
  lappend ties $tie
  puts $report [format "%-13s %-8s %6d  %-11d  %-52s %s" "scan_in\[$index\]" $domain [llength $members] \
    [llength $members] [lindex $members 0] [lindex $members end]]
  puts "scan: chain $index ($domain) [llength $members] registers"
}

# the tile chains pass through the tiles, with no register of the top on them
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
foreach tile [lsort $tiles] {
  regexp {u_tile\\?\[(\d+)\\?\]} $tile -> k
  for {set c 0} {$c < 4} {incr c} {
    set index [expr {4 * $k + $c}]
    puts $report [format "%-13s %-8s %6s  %-11s  %-52s %s" "scan_in\[$index\]" clk tile 0 \
      "[string map {\\ {}} $tile]/scan_in\[$c\]" "[string map {\\ {}} $tile]/scan_out\[$c\]"]
  }
}
close $report

# the tie cell that held the scan outputs low, and any buffer after it, drive nothing now
set unloaded [lsort -unique $ties]
while {[llength $unloaded]} {
  set net [lindex $unloaded 0]
  set unloaded [lrange $unloaded 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend unloaded [$iterm getNet]
    }
  }
  puts "scan: removed [[$driver getMaster] getName] [$driver getName], which drove nothing"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
