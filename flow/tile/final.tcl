source flow/common/open.tcl

# Rows are filled after routing with plain fillers only, of each threshold flavour so that a gap takes
# its neighbours' implant: the decap cells carry M1 shapes that could meet the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage
source flow/tile/scan_report.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_DB)].v

# parasitics of the one set of extraction rules that the kit has, for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef
