set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# every flip-flop is on clk, so the chains split the registers of that clock by location: equal
# counts in vertical slices from west to east, chain 0 in the west
set flops {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set chains [llength [get_ports scan_in*]]
set count [llength $flops]
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$count == 0 || $count != $scan_flops} {
  error "scan stitch: $count registers on clk, $scan_flops scan flip-flops"
}

# Each chain runs north through the west half of its slice and back south through the east half,
# row by row in alternate directions, so that it starts and ends near the scan pins on the south edge.
proc serpentine {members direction} {
  global row_height
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $row_height}] $member
  }
  set order {}
  set turn 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set along [expr {$turn % 2 ? "decreasing" : "increasing"}]
    lappend order {*}[lsort -integer -$along -index 1 [dict get $rows $row]]
    incr turn
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice [lrange $flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$middle - 1}]] increasing] \
    [serpentine [lrange $slice $middle end] decreasing]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach member $order {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }

  # The synthesized netlist drives scan_out through a buffer from a tie cell. The buffer now takes the
  # last register, and a tie cell left without loads is removed.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  puts "scan stitch: chain $chain of [llength $order] registers"
}
