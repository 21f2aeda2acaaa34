source flow/core/corners.tcl
constrain_built_tree

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt
check_antennas

# Every row is filled, and the fill joins the supply rails. Each threshold flavour has its own
# filler, since a gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage
