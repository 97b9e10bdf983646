ECO1_WORK := build/eco1/layout
ECO1_CONFIG := signoff/carrier_recovery_eco1.toml
eco1_results = $(ECO1_WORK)/results/carrier_recovery/base
eco1_logs = $(ECO1_WORK)/logs/carrier_recovery/base
eco1_reports = $(ECO1_WORK)/reports/carrier_recovery/base
ECO1_ROUTED_ODB = $(eco1_results)/5_route.odb
ECO1_FINAL_ODB = $(eco1_results)/6_final.odb
ECO1_FINAL_GDS = $(eco1_results)/6_final.gds

eco1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/route.mk \
	WORK_HOME=$(ECO1_WORK) RESULTS_DIR=$(eco1_results) LOG_DIR=$(eco1_logs) \
	REPORTS_DIR=$(eco1_reports) OBJECTS_DIR=$(ECO1_WORK)/objects/carrier_recovery/base \
	NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(flow_dont_use)"

# the release 1.0 targets that a make of the ECO's views or checks must not rebuild in its own folder
eco1_release_files = $(ECO1_ROUTED_ODB) $(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS)
eco1_at = $(MAKE) --no-print-directory FLOW_WORK=$(ECO1_WORK) $(addprefix -o ,$(eco1_release_files))

.PHONY: eco1-layout eco1-final eco1-views eco1-signoff eco1-own-checks eco1-views-check eco1-views-commit

$(ECO1_WORK)/hashes/layout: $(FINAL_ODB) flow-always
	@scripts/stamp.sh $@ $(FINAL_ODB) $(flow_results)/6_final.sdc $(flow_results)/scan_chains.txt \
		eco/eco1_layout.tcl flow/route.mk

# the netlist change on release 1.0's final database, routed and filled
$(ECO1_ROUTED_ODB): $(ECO1_WORK)/hashes/layout
	rm -rf $(eco1_results) $(eco1_logs) $(eco1_reports)
	mkdir -p $(eco1_results) $(eco1_logs) $(eco1_reports)
	cp $(FINAL_ODB) $(eco1_results)/eco1_start.odb
	cp $(flow_results)/6_final.sdc $(eco1_results)/eco1_start.sdc
	cp $(flow_results)/scan_chains.txt $(eco1_results)/scan_chains.txt
	$(eco1_orfs) run RUN_SCRIPT=eco/eco1_layout.tcl RUN_LOG_NAME_STEM=5_5_eco1
	cd $(eco1_results) && md5sum 5_route.odb > $(abspath $(ECO1_WORK))/hashes/eco1.md5

$(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS) &: $(ECO1_ROUTED_ODB)
	$(eco1_orfs) do-finish do-gds
	cd $(eco1_results) && md5sum 6_final.odb 6_final.def 6_final.v >> $(abspath $(ECO1_WORK))/hashes/eco1.md5

eco1-layout: $(ECO1_ROUTED_ODB)
eco1-final: $(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS)

eco1-views: eco1-final
	$(eco1_at) views

# the committed views of release 1.1: its Liberty, late and early; the LEF and pin order stay release 1.0's
eco1-views-commit: eco1-views
	mkdir -p views/eco1/early
	cp $(ECO1_WORK)/views/carrier_recovery_ss.lib $(ECO1_WORK)/views/carrier_recovery_tt.lib \
		$(ECO1_WORK)/views/carrier_recovery_ff.lib views/eco1/
	cp $(ECO1_WORK)/views/early/carrier_recovery_*.lib views/eco1/early/

eco1-views-check: eco1-views
	$(eco1_at) views-check

# the RTL checks read the patched copy; the four-state run takes the copy's inputs, which add FREQ
# reads to release 1.0's; the interlock run takes release 1.0's bench and inputs, which read no FREQ.
# The saturation bench runs beside them.
eco1-own-checks: eco1-final eco1-tree
	status=0; \
	FOURSTATE_RTL=$(ECO1_TREE)/rtl FOURSTATE_CASES_DIR=$(ECO1_TREE)/tests/cases \
		FOURSTATE_OUT=build/eco1/own/fourstate INTERLOCK_RTL=$(ECO1_TREE)/rtl \
		$(eco1_at) OWN_DIR=build/eco1/own own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-saturation || status=1; \
	exit $$status

# the ECO's sign-off, with its own checks and views, after release 1.0's
eco1-signoff: eco1-final eco1-views eco1-tree eco1-synth
	status=0; \
	signoff run $(ECO1_CONFIG) -D release=$(FLOW_WORK) -D work=$(ECO1_WORK) -j $(SIGNOFF_CORES) \
		--out build/signoff_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-views-check || status=1; \
	exit $$status
