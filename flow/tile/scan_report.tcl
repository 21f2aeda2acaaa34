set block [ord::get_db_block]

# The scan cell reached from a net through buffers and inverters, or the scan output port, with the
# inverters passed on the way. Repairs may have put buffers and inverter pairs into the chains.
proc next_link {net} {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list register $inst $inversions]
        } elseif {[string match BUF* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[string match INV* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "scan report: [$net getName] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

proc register_name {inst} {
  string map {\\ {}} [$inst getName]
}

set summary [open $::env(REPORT_DIR)/scan_chains.txt w]
set detail [open $::env(REPORT_DIR)/scan_chain_order.txt w]
puts $summary [format "%-5s %-11s %-12s %6s %10s  %-34s %s" chain input output length inversions \
  "first register" "last register"]
puts $detail [format "%-5s %8s %10s  %s" chain position inversions register]

set chains [llength [get_ports scan_in*]]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set registers {}
  while 1 {
    lassign [next_link $net] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      break
    }
    puts $detail [format "%-5d %8d %10d  %s" $chain [llength $registers] $inversions [register_name $target]]
    lappend registers $target
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$target ne "scan_out\[$chain\]"} {
    error "scan report: chain $chain ends at $target"
  }
  puts $summary [format "%-5d %-11s %-12s %6d %10d  %-34s %s" $chain "scan_in\[$chain\]" $target \
    [llength $registers] $inversions [register_name [lindex $registers 0]] [register_name [lindex $registers end]]]
  incr total [llength $registers]
}

# spare flip-flops have every input tied low and join no chain
set scan_cells 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    incr scan_cells
  }
}
if {$total != $scan_cells} {
  error "scan report: $total of $scan_cells scan flip-flops lie on the chains"
}

puts $summary ""
puts $summary "Registers on the chains: $total. Each register drives the next scan input from its inverted"
puts $summary "output QN. The inversions count the registers and the inverters between them from scan_in, so a"
puts $summary "bit shifted in is held inverted in a register whose count in scan_chain_order.txt is odd, and"
puts $summary "leaves at scan_out inverted where the chain's count is odd."
if {[llength $spare_flops]} {
  puts $summary ""
  puts $summary "Spare flip-flops, off the chains with clock, data and scan inputs tied low: [llength $spare_flops]."
  puts $summary [join [lsort -dictionary $spare_flops] \n]
}
close $summary
close $detail
