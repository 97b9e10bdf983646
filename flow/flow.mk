FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))

flow_results = $(FLOW_WORK)/results/carrier_recovery/base
flow_logs = $(FLOW_WORK)/logs/carrier_recovery/base
flow_reports = $(FLOW_WORK)/reports/carrier_recovery/base
flow_objects = $(FLOW_WORK)/objects/carrier_recovery/base
flow_hashes = $(FLOW_WORK)/hashes
PLACED_ODB = $(flow_results)/3_place.odb

# the platform overwrites DONT_USE_CELLS, so it goes on the command line; DFFHQx4 has no scan twin
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(flow_results) LOG_DIR=$(flow_logs) \
	REPORTS_DIR=$(flow_reports) OBJECTS_DIR=$(flow_objects) \
	NUM_CORES=8 VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(flow_dont_use)"

# a stage reruns when the hash of its inputs changes, never on a date alone
flow_synth_inputs = flow/config.mk flow/synth.mk constraints/carrier_recovery_func.sdc $(FLOW_RTL)
flow_floorplan_inputs = $(flow_results)/1_synth.v flow/floorplan.mk flow/outline.tcl flow/pins.tcl \
	flow/macros.tcl flow/scan.tcl flow/pdn.tcl flow/checks.tcl
flow_place_inputs = $(flow_results)/2_floorplan.odb flow/place.mk flow/supplies.tcl flow/checks.tcl

define flow_hash
	@mkdir -p $(@D)
	@{ echo '$(FLOW_RTL) $(flow_dont_use)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-always
flow-always:

$(flow_hashes)/synth: flow-always
	$(call flow_hash,$(flow_synth_inputs))

$(flow_hashes)/floorplan: $(flow_results)/1_synth.v flow-always
	$(call flow_hash,$(flow_floorplan_inputs))

$(flow_hashes)/place: $(flow_results)/2_floorplan.odb flow-always
	$(call flow_hash,$(flow_place_inputs))

.DELETE_ON_ERROR:

$(flow_results)/1_synth.v: $(flow_hashes)/synth
	$(orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $(flow_results)/1_2_yosys.v $@

$(flow_results)/2_floorplan.odb: $(flow_hashes)/floorplan
	$(orfs) run RUN_SCRIPT=flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(orfs) do-floorplan "DIE_AREA=$$(sed -n 's/^DIE_AREA=//p' $(flow_results)/2_0_outline.txt)" \
		"CORE_AREA=$$(sed -n 's/^CORE_AREA=//p' $(flow_results)/2_0_outline.txt)"
	$(orfs) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=2_5_checks CHECK_STAGE=floorplan

$(PLACED_ODB): $(flow_hashes)/place
	$(orfs) do-place
	$(orfs) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=3_6_checks CHECK_STAGE=place

.PHONY: synth floorplan place check-floorplan
synth: $(flow_results)/1_synth.v
floorplan: $(flow_results)/2_floorplan.odb
place: $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	$(orfs) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
