# setup at SS on a placed database in the functional mode, with scan_en held low as sign-off holds
# it, so that the scan-enable tree, which the clock tree stage builds, does not hide the logic paths
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
read_sdc constraints/carrier_recovery_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts [format "place slack: setup WNS %.1f ps, TNS %.0f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
