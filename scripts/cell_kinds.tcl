# layout from its database, or from DEF with the LEF views
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  read_db $::env(DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# cells of the synthesized netlist, by name
set synthesized [dict create]
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\($} $line -> cell name]
      && $cell ni {module input output inout wire reg assign}} {
    dict set synthesized $name $cell
  }
}
close $file
if {[dict size $synthesized] == 0} {
  error "cell kinds: no cell instances found in $::env(NETLIST)"
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock networks: from every clock port through buffers, inverters and clock gates. The nets of the
# clock ports are found by their use, so a layout without clock nets stops here.
set clock_cone [dict create]
set front {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend front $net
  }
}
if {[llength $front] == 0} {
  error "cell kinds: no input port drives a clock net"
}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $clock_cone $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set clock_cone $inst 1
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend front $out
      }
    }
  }
}

# scan enable tree: the buffers and inverters that the layout hung below the scan_en port
set enable_cone [dict create]
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  set front [list [$enable_port getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![dict exists $synthesized [plain [$inst getName]]]
          && ![dict exists $enable_cone $inst]} {
        dict set enable_cone $inst 1
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend front $out
        }
      }
    }
  }
}

# The step that made a cell, from its name and master. Layout steps name their cells, synthesis
# names the rest, and a repair buffer within the clock or scan enable networks counts with them.
proc kind_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  if {[regexp {^(input\d+|port_buffer_\S+|scan_in_buffer_\d+)$} $name]} {
    return port_input
  }
  if {[regexp {^output\d+$} $name]} {
    return port_output
  }
  if {[string match broadcast_repeater_* $name]} {
    return repeater
  }
  if {[string match clock_delay_* $name]} {
    return clock_delay
  }
  if {[regexp {^clock_(root|trunk|band|north_|south_|tap_)} $name]} {
    return clock_trunk
  }
  if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name]} {
    return clock_tree
  }
  if {[string match scan_enable_* $name]} {
    return scan_enable
  }
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[dict exists $::synthesized $name]} {
    return synthesis
  }
  if {[dict exists $::clock_cone $inst]} {
    return clock_repair
  }
  if {[dict exists $::enable_cone $inst]} {
    return scan_enable
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|split|remap|clone|gate_clone|sizeup|buffer)\d+$} $name]} {
    return setup
  }
  if {[regexp {^(load_slew|max_length|max_cap|fanout|wire)\d+$} $name]} {
    return electrical
  }
  return other
}

# kind, label, and the names and step that make such cells
set labels {
  port_input {input port buffers}
    {input*, port_buffer_*, scan_in_buffer_*: buffer_ports at placement, scan stitching}
  port_output {output port buffers}
    {output*: buffer_ports at placement}
  repeater {broadcast repeaters}
    {broadcast_repeater_*: repeater stage before global placement}
  clock_trunk {clock trunk}
    {clock_root, clock_trunk, clock_band, clock_north_*, clock_south_*, clock_tap_*: clock tree stage}
  clock_delay {clock delay buffers}
    {clock_delay_*: tile balance at clock tree and global routing}
  clock_tree {clock tree buffers}
    {clkbuf*, clkload*: clock_tree_synthesis}
  clock_repair {repair buffers on clock nets}
    {repair names within a clock network}
  scan_enable {scan enable tree}
    {scan_enable_*: placement; repair names below scan_en}
  hold {hold buffers}
    {hold*: repair_timing -hold}
  setup {placement and setup repair}
    {rebuffer*, split*, remap*, clone*: timing-driven global placement, repair_timing -setup}
  electrical {slew, load and length repair}
    {load_slew*, max_length*, max_cap*, fanout*, wire*: repair_design}
  tie {tie cells}
    {TIE* masters}
}

proc is_register {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell
}

# unit of a synthesized cell: its first level of hierarchy, without indices
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return [regsub -all {\[\d+\]} $unit {}]
  }
  return "(top level)"
}

set counts [dict create]
set areas [dict create]
set units [dict create]
set kind [dict create]
set other {}
set enable_repair 0
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [plain [$inst getName]] 1
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set key [kind_of $inst]
  dict set kind $inst $key
  if {$key eq "synthesis"} {
    set name [plain [$inst getName]]
    set cell [$master getName]
    set part [expr {[is_register $cell] ? "registers" : ([string match ICG* $cell] ? "clock gates" : "logic")}]
    set key "synthesis [unit_of $name]"
    dict update units $key parts {
      dict incr parts $part
    }
  }
  if {$key eq "other"} {
    lappend other "[plain [$inst getName]] [$master getName]"
  }
  if {$key eq "scan_enable" && ![string match scan_enable_* [plain [$inst getName]]]} {
    incr enable_repair
  }
  dict incr counts $key
  dict set areas $key [expr {[value_or $areas $key 0.0] + $area}]
}

proc count {key} {
  value_or $::counts $key 0
}

proc area {key} {
  value_or $::areas $key 0.0
}

# placed cells: all but the blocks, taps and fill
set placed 0
set placed_area 0.0
dict for {key value} $counts {
  if {$key ni {block tap fill}} {
    incr placed $value
    set placed_area [expr {$placed_area + [area $key]}]
  }
}

set report [open $::env(OUT) w]
proc line {args} {
  puts $::report [join $args ""]
}
proc row {kind cells area share note} {
  line [format "%-34s %7s %10s %6s  %s" $kind $cells $area $share $note]
}
proc rule {} {
  row [string repeat = 34] [string repeat = 7] [string repeat = 10] [string repeat = 6] [string repeat = 60]
}
proc kind_row {key label note {share 1}} {
  global placed
  set cells [count $key]
  set part [expr {$share ? [format %.1f%% [expr {100.0 * $cells / max($placed, 1)}]] : ""}]
  row $label $cells [format %.2f [area $key]] $part $note
}

set source [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : $::env(DEF)}]
line "Cells of $::env(LEVEL) by the step that made them, from $source"
line "and the synthesized netlist $::env(NETLIST)."
line ""
rule
row "Kind" "Cells" "Area um2" "Share" "Names and step"
rule
foreach {key label note} $labels {
  if {$key eq "scan_enable" && $enable_repair} {
    set note "$note ($enable_repair of them)"
  }
  if {$key eq "clock_repair" && [count $key] == 0} {
    continue
  }
  kind_row $key $label $note
}
foreach key [lsort -dictionary [dict keys $units]] {
  set parts [dict get $units $key]
  set note [join [lmap part {registers {clock gates} logic} {
    format "%d %s" [value_or $parts $part 0] $part
  }] ", "]
  kind_row $key $key "$note: synthesis"
}
kind_row other other "listed below"
rule
row "placed cells" $placed [format %.2f $placed_area] 100.0% "blocks, taps and fill left out"
rule
if {[count block]} {
  kind_row block "blocks" "hardened tiles" 0
}
kind_row tap "taps and end caps" "TAPCELL* masters: tapcell at the floorplan" 0
kind_row fill "fill" "FILLER* and DECAP* masters: filler_placement" 0
rule
line ""

# synthesized cells that the layout took out
set present 0
set removed [dict create]
dict for {name cell} $synthesized {
  if {[dict exists $names $name]} {
    incr present
  } else {
    dict incr removed [regsub {x[0-9a-z]+_ASAP7_.*$|_ASAP7_.*$} $cell {}]
  }
}
line [format "Synthesized netlist: %d cells, %d of them in the layout, %d taken out by the layout%s" \
  [dict size $synthesized] $present [expr {[dict size $synthesized] - $present}] \
  [expr {[dict size $removed] ? " ([join [lmap {cell number} $removed {format {%s %d} $cell $number}] {, }])." \
    : "."}]]
line ""
line "Other cells ([llength $other]):"
foreach entry [lrange [lsort -dictionary $other] 0 99] {
  line "  $entry"
}
if {[llength $other] > 100} {
  line "  and [expr {[llength $other] - 100}] more"
}
line ""

# Buffer paths outside the clock networks. Each buffer or inverter that the layout added is walked
# back to the cell or port that drives its tree. Every load that is no such buffer ends one path,
# whose buffers are counted by kind.
set added_kinds {port_input port_output repeater scan_enable hold setup electrical other}
proc is_added {inst} {
  expr {[is_buffer $inst] && [dict get $::kind $inst] in $::added_kinds}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] ""]
    }
  }
  return [list none "" ""]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc base_name {name} {
  regsub -all {\[\d+\]} [regsub {\$.*$} [plain $name] {}] {}
}

# a readable label for the cell or port at either end of a path
proc end_label {type object pin} {
  if {$type eq "port"} {
    return "port [base_name $object]"
  }
  if {$type eq "none"} {
    return "undriven"
  }
  set master [$object getMaster]
  set key [dict get $::kind $object]
  if {[$master isBlock]} {
    return "[base_name [$object getName]]/[base_name $pin]"
  }
  if {$key eq "synthesis"} {
    set name [base_name [$object getName]]
    if {[is_register [$master getName]]} {
      return "$name/$pin"
    }
    if {[string match ICG* [$master getName]]} {
      return "$name (clock gate)/$pin"
    }
    set unit [expr {[regexp {^(.*)\.[^.]*$} $name -> path] ? $path : "(top level)"}]
    return "$unit logic"
  }
  return [dict get $::label_of $key]
}
set label_of [dict create]
foreach {key label note} $labels {
  dict set label_of $key $label
}
foreach key {synthesis block tap fill other} {
  dict set label_of $key $key
}

# chain of added buffers above each one, from its tree's root down to it
set chain_of [dict create]
proc chain {inst} {
  if {[dict exists $::chain_of $inst]} {
    return [dict get $::chain_of $inst]
  }
  set path [list $inst]
  set root [list none "" ""]
  set current $inst
  for {set step 0} {$step < 200} {incr step} {
    set net [input_net $current]
    if {$net eq "NULL"} {
      break
    }
    set root [driver_of $net]
    lassign $root type driver
    if {$type ne "inst" || ![is_added $driver]} {
      break
    }
    set path [linsert $path 0 $driver]
    set current $driver
  }
  set result [list $root $path]
  dict set ::chain_of $inst $result
  return $result
}

set paths {}
foreach inst [$block getInsts] {
  if {![is_added $inst]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  lassign [chain $inst] root path
  foreach iterm [input_loads $net] {
    set load [$iterm getInst]
    if {![is_added $load]} {
      lappend paths [list $root $path [list inst $load [[$iterm getMTerm] getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend paths [list $root $path [list port [$bterm getName] ""]]
    }
  }
}

proc composition {path} {
  set kinds [dict create]
  foreach inst $path {
    dict incr kinds [dict get $::kind $inst]
  }
  join [lmap {key value} $kinds {format "%d %s" $value [dict get $::label_of $key]}] ", "
}

proc end_name {end} {
  lassign $end type object
  plain [expr {$type eq "port" ? $object : [$object getName]}]
}

# The scan enable tree is reported as a whole, the other paths by their depth.
set depths [dict create]
set deepest [dict create]
set enable_depth 0
set enable_loads 0
foreach entry $paths {
  lassign $entry root path end
  set depth [llength $path]
  if {[lindex $root 0] eq "port" && [lindex $root 1] eq "scan_en"} {
    set enable_depth [expr {max($enable_depth, $depth)}]
    incr enable_loads
    continue
  }
  dict incr depths $depth
  set key "[end_label {*}$root] -> [end_label {*}$end]"
  if {![dict exists $deepest $key] || [lindex [dict get $deepest $key] 0] < $depth} {
    dict set deepest $key [list $depth $path [end_name $end]]
  }
}
line "Scan enable tree: [count scan_enable] buffers and inverters below the port's own buffer, to\
  $enable_loads loads, at most $enable_depth in series from the port."
line ""
line "Other loads behind added buffers, by the number of them in series from the driving cell or port:"
foreach depth [lsort -integer [dict keys $depths]] {
  line [format "  %3d in series: %6d loads" $depth [dict get $depths $depth]]
}
line ""
line "Longest paths of added buffers, one for each pair of ends:"
set ranked [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 \
  [lmap {key value} $deepest {list $key [lindex $value 0] $value}]]]
foreach item [lrange $ranked 0 14] {
  lassign $item key depth value
  lassign $value depth path end
  line [format "  %2d  %s" $depth $key]
  line "      [composition $path]; ends at $end"
  line "      [join [lmap inst $path {plain [$inst getName]}] { }]"
}
line ""

# Buffers of one kind by the ends of the paths that they lie on. A buffer on several paths counts
# with the first of them.
proc by_ends {wanted title} {
  global paths kind
  set groups [dict create]
  set counted [dict create]
  foreach entry $paths {
    lassign $entry root path end
    set found [lmap inst $path {expr {[dict get $kind $inst] eq $wanted ? $inst : [continue]}}]
    if {[llength $found] == 0} {
      continue
    }
    set key "[end_label {*}$root] -> [end_label {*}$end]"
    lassign [value_or $groups $key {0 0 0}] buffers loads longest
    foreach inst $found {
      if {![dict exists $counted $inst]} {
        dict set counted $inst 1
        incr buffers
      }
    }
    dict set groups $key [list $buffers [expr {$loads + 1}] [expr {max($longest, [llength $found])}]]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 \
    [lmap {key value} $groups {list $key {*}$value}]]]
  line "$title by the ends of their paths ([count $wanted] in all, [dict size $counted] on these paths,\
    [dict size $groups] pairs of ends). A buffer on several paths counts with the first pair:"
  line [format "  %7s %6s %7s  %s" buffers loads longest "from -> to"]
  set shown 0
  foreach item [lrange $ranked 0 19] {
    lassign $item key buffers loads longest
    line [format "  %7d %6d %7d  %s" $buffers $loads $longest $key]
    incr shown $buffers
  }
  if {[llength $ranked] > 20} {
    line [format "  %7d %6s %7s  %s" [expr {[dict size $counted] - $shown}] "" "" \
      "on [expr {[llength $ranked] - 20}] more pairs"]
  }
  line ""
}
by_ends hold "Hold buffers"
by_ends setup "Placement and setup repair buffers"
by_ends electrical "Slew, load and length repair buffers"

# Added buffers on the paths into and out of the blocks, which buffer every pin again on their side
set blocks [dict create]
set doubled 0
foreach entry $paths {
  lassign $entry root path end
  set ports [lmap inst $path {expr {[dict get $kind $inst] in {port_input port_output} ? $inst : [continue]}}]
  if {[llength $ports] > 1} {
    incr doubled
  }
  lassign $root root_type root_object
  lassign $end end_type end_object
  if {!($root_type eq "inst" && [[$root_object getMaster] isBlock])
      && !($end_type eq "inst" && [[$end_object getMaster] isBlock])} {
    continue
  }
  set key "[end_label {*}$root] -> [end_label {*}$end]"
  dict update blocks $key group {
    dict incr group loads
    dict set group longest [expr {max([value_or $group longest 0], [llength $path])}]
    foreach inst $path {
      dict set group buffers $inst [dict get $kind $inst]
    }
  }
}
line "Added buffers on the paths to and from block pins, by the ends of the paths:"
if {[dict size $blocks] == 0} {
  line "  none"
}
foreach key [lsort -dictionary [dict keys $blocks]] {
  set group [dict get $blocks $key]
  set kinds [dict create]
  foreach {inst buffer_kind} [dict get $group buffers] {
    dict incr kinds $buffer_kind
  }
  line [format "  %5d loads, %5d buffers, at most %2d in series  %s" [dict get $group loads] \
    [dict size [dict get $group buffers]] [dict get $group longest] $key]
  line "        [join [lmap {buffer_kind number} $kinds {
    format {%d %s} $number [dict get $label_of $buffer_kind]
  }] {, }]"
}
line "Paths with more than one port buffer: $doubled"
close $report

# A netlist that does not belong to the layout leaves most cells without a kind.
if {[count other] > 0.01 * $placed} {
  error "cell kinds: [count other] of $placed placed cells have no known kind; see $::env(OUT)"
}
puts "cell kinds: $::env(LEVEL) written to $::env(OUT)"
