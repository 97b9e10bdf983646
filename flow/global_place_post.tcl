read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
