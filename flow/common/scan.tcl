source flow/common/open.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flip-flop becomes the scan flip-flop of the same drive and flavour, under its own name. The
# scan input takes the data net until the chains are stitched by location after the first global
# placement, so that no input floats and shifting leaves each register as in functional operation.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets D]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"

save_stage
