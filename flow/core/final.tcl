source flow/core/corners.tcl
constrain_built_tree

check_placement
save_stage
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_DB)].v

# parasitics of the kit's one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef
