read_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
