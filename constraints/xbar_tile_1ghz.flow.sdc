source constraints/xbar_tile_1ghz.func.sdc

# The layout is timed with scan_en free, so that one set of constraints holds both modes: the shift
# paths into the scan inputs get their hold repaired, and every clock gate passes the clock.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in each sign-off mode and changes only between shift cycles, so the layout gives
# its own paths the shift period of 10 ns (nine cycles) and keeps their hold check on the same edge
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

