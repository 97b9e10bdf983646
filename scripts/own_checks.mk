OWN_DIR := build/own
OWN_RESULTS := $(FLOW_WORK)/results/carrier_recovery/base
OWN_FINAL_ODB := $(OWN_RESULTS)/6_final.odb
OWN_CORES := 3
OWN_CLOCK_CHECK ?= strict

# the floorplan check through the flow's own hook, on the final database and with its log kept here
own_floorplan = $(MAKE) --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(OWN_RESULTS) LOG_DIR=$(OWN_DIR) \
	REPORTS_DIR=$(OWN_DIR)/reports OBJECTS_DIR=$(OWN_DIR)/objects NUM_CORES=$(OWN_CORES) \
	VERILOG_FILES="$(sort $(wildcard rtl/*.v))" CHECK_ODB=$(OWN_FINAL_ODB)

.PHONY: own-checks own-fourstate own-layout own-clock own-wrapper own-scan own-interlock

own-fourstate:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; scripts/check_fourstate.sh 2>&1 | tee $(OWN_DIR)/fourstate.log

# bench run review on the RTL must still bind the phase-track rings' write interlock
own-interlock:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; INTERLOCK_OUT=$(OWN_DIR)/interlock INTERLOCK_JOBS=$(OWN_CORES) scripts/check_interlock.sh 2>&1 | tee $(OWN_DIR)/interlock.log

own-layout:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; CHECK_ODB=$(OWN_FINAL_ODB) openroad -no_splash -exit scripts/check_layout.tcl 2>&1 | tee $(OWN_DIR)/layout.log
	$(own_floorplan) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_final

own-clock:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; CHECK=$(OWN_CLOCK_CHECK) CLOCK_ODB=$(OWN_FINAL_ODB) CLOCK_SPEF=$(OWN_RESULTS)/6_final.spef openroad -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(OWN_DIR)/clock.log

own-wrapper:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; WRAPPER_ODB=$(OWN_FINAL_ODB) WRAPPER_SPEF=$(OWN_RESULTS)/6_final.spef openroad -no_splash -exit scripts/check_wrapper_margin.tcl 2>&1 | tee $(OWN_DIR)/wrapper.log

own-scan:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; SCAN_ODB=$(OWN_FINAL_ODB) SCAN_CHAINS=$(OWN_RESULTS)/scan_chains.txt scripts/scan_shift.sh 2>&1 | tee $(OWN_DIR)/scan.log

# every check runs, and the target fails if any of them failed
own-checks:
	@status=0; \
	for target in own-fourstate own-interlock own-layout own-clock own-wrapper own-scan; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status
