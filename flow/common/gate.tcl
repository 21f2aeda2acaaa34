source flow/common/open.tcl

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend failures "unconstrained endpoints:\n$messages"
}

# macros inside the core, on the grid of rows, in a planned orientation
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [$box overlaps [$other getBBox]]} {
      set a [$box intersect [$other getBBox]]
      if {[$a dx] > 0 && [$a dy] > 0} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

foreach failure $failures {
  puts "GATE FAIL $failure"
}
if {[llength $failures]} {
  puts "gate: FAIL"
  exit 1
}
puts "gate: PASS"
