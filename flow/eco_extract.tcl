source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc

# extraction rewrites every wire (odb::orderWires), so it runs in a session of its own that
# writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
file delete $::env(DESIGN_NAME).totCap
