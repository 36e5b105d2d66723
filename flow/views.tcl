source $::env(PROJECT_ROOT)/flow/settings.tcl
set views $::env(VIEWS_DIR)
read_db $final_dir/final.odb

# abstract, netlists and parasitics
write_abstract_lef -bloat_occupied_layers $views/mfr.lef
write_verilog $views/mfr.v
write_verilog -include_pwr_gnd $views/mfr_power.v

# the kit's extraction rules hold one corner, which every timing corner reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mfr.spef
