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

.PHONY: own-checks own-fourstate own-layout own-clock own-wrapper own-scan own-interlock own-saturation \
	own-saturation-faults

own-fourstate:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; scripts/check_fourstate.sh 2>&1 | tee $(OWN_DIR)/fourstate.log

# bench run review on the RTL must still bind the phase-track rings' write interlock
own-interlock:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; INTERLOCK_OUT=$(OWN_DIR)/interlock INTERLOCK_JOBS=$(OWN_CORES) scripts/check_interlock.sh 2>&1 | tee $(OWN_DIR)/interlock.log

# the FREQ read of cr_table alone, with frequencies beyond the input contract, so that the saturation
# is exercised (the bench's streams stay within about 105 LSB)
own-saturation:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; SATURATION_OUT=$(OWN_DIR)/saturation scripts/check_freq_saturation.sh 2>&1 | tee $(OWN_DIR)/saturation.log

# the saturation bench must fail on a copy that truncates instead of saturating, and on one whose range
# test lets 2048 to 4095 and -4096 to -2049 through
saturation_faults = $(OWN_DIR)/faults/saturation
saturation_expect_failure = status=$$?; if [ $$status -ne 1 ]; then \
	echo "FAIL own-saturation-faults: $(1) gave status $$status"; exit 1; fi

own-saturation-faults:
	rm -rf $(saturation_faults)
	mkdir -p $(saturation_faults)/truncated $(saturation_faults)/range
	cp rtl/*.v $(saturation_faults)/truncated/
	cp rtl/*.v $(saturation_faults)/range/
	sed -i 's/^\(  wire \[11:0\] freq_read = \).*;$$/\1freq_prev[11:0];/' $(saturation_faults)/truncated/cr_table.v
	sed -i 's/freq_prev\[19:11\] == {9{freq_prev\[19\]}}/freq_prev[19:12] == {8{freq_prev[19]}}/' \
		$(saturation_faults)/range/cr_table.v
	! cmp -s $(saturation_faults)/truncated/cr_table.v rtl/cr_table.v
	! cmp -s $(saturation_faults)/range/cr_table.v rtl/cr_table.v
	SATURATION_RTL=$(saturation_faults)/truncated SATURATION_OUT=$(saturation_faults)/truncated/out \
		scripts/check_freq_saturation.sh; $(call saturation_expect_failure,the truncating copy)
	SATURATION_RTL=$(saturation_faults)/range SATURATION_OUT=$(saturation_faults)/range/out \
		scripts/check_freq_saturation.sh; $(call saturation_expect_failure,the copy with the narrow range test)
	@echo "own-saturation-faults: the saturation bench failed on both broken copies"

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
	for target in own-fourstate own-interlock own-saturation own-layout own-clock own-wrapper own-scan; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status
