FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))

flow_results = $(FLOW_WORK)/results/carrier_recovery/base
flow_logs = $(FLOW_WORK)/logs/carrier_recovery/base
flow_reports = $(FLOW_WORK)/reports/carrier_recovery/base
flow_objects = $(FLOW_WORK)/objects/carrier_recovery/base
flow_hashes = $(FLOW_WORK)/hashes
PLACED_ODB = $(flow_results)/3_place.odb

# the platform overwrites DONT_USE_CELLS, so it goes on the command line; DFFHQx4 has no scan twin.
# The complex gates with five to seven pins drew 20 to 90 times a buffer's router violations on M2
# in route-7, so synthesis builds their functions from smaller gates.
flow_dont_use_complex ?= AO221x*_ASAP7* AO32x*_ASAP7* OA222x*_ASAP7* OA211x*_ASAP7*
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* $(flow_dont_use_complex)
# thread counts are fixed here: the placer's and router's results follow the count
FLOW_CORES := 8

# BUFx2 ahead of each SRAM clock buffer (flow/clock_trunk.tcl). Four hold the skew over every clock
# sink within 80 ps (run cts-8); with none the macros are clocked about 100 ps early, as in release 2.0
SRAM_CLOCK_DELAY ?= 4
export SRAM_CLOCK_DELAY
flow_cts_settings = $(if $(filter-out 0,$(SRAM_CLOCK_DELAY)),<(echo SRAM_CLOCK_DELAY=$(SRAM_CLOCK_DELAY)))

# each stage reads its own settings, which include those of the stages before it
orfs_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(flow_results) LOG_DIR=$(flow_logs) \
	REPORTS_DIR=$(flow_reports) OBJECTS_DIR=$(flow_objects) \
	NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(flow_dont_use)" \
	INPUT_REGION=$(INPUT_REGION) OUTPUT_REGION=$(OUTPUT_REGION) \
	PIN_REGION_MARGIN=$(PIN_REGION_MARGIN) PIN_REGION_FILL=$(PIN_REGION_FILL)
orfs = $(call orfs_at,flow/config.mk)
orfs_cts = $(call orfs_at,flow/cts.mk)
orfs_route = $(call orfs_at,flow/route.mk)
ROUTED_ODB = $(flow_results)/5_route.odb
FINAL_ODB = $(flow_results)/6_final.odb
FINAL_GDS = $(flow_results)/6_final.gds

# a stage reruns when the hash of its inputs changes, never on a date alone
flow_synth_inputs = flow/config.mk flow/synth.mk constraints/carrier_recovery_func.sdc \
	constraints/carrier_recovery_flow.sdc $(FLOW_RTL)
flow_floorplan_inputs = $(flow_results)/1_synth.v $(flow_results)/1_synth.sdc flow/floorplan.mk flow/outline.tcl flow/pins.tcl \
	flow/macros.tcl flow/scan.tcl flow/pdn.tcl flow/checks.tcl
flow_order_scripts = flow/order_write.tcl flow/order_read.tcl flow/order_summary.tcl
flow_place_inputs = $(flow_results)/2_floorplan.odb flow/place.mk flow/pin_regions.tcl flow/global_place_post.tcl \
	flow/spares.tcl flow/scan_stitch.tcl flow/supplies.tcl flow/checks.tcl flow/padding.tcl $(flow_order_scripts)
flow_cts_inputs = $(PLACED_ODB) flow/cts.mk flow/clock_pre.tcl flow/clock_trunk.tcl flow/clock_post.tcl \
	flow/scan_enable.tcl flow/padding.tcl \
	constraints/carrier_recovery_flow.sdc constraints/carrier_recovery_func.sdc
flow_route_inputs = $(flow_results)/4_cts.odb flow/route.mk flow/global_route_pre.tcl flow/padding.tcl \
	$(flow_order_scripts)
flow_eco_inputs = $(flow_results)/5_2_route.odb flow/eco_extract.tcl flow/eco.tcl flow/padding.tcl
flow_final_inputs = $(ROUTED_ODB) flow/final_pre.tcl scripts/gds_no_dates.py

# each stage logs the md5 of the files it wrote, so two builds can be compared stage by stage
define flow_record
	@mkdir -p $(flow_hashes)
	@cd $(flow_results) && md5sum $(2) > $(abspath $(flow_hashes))/$(1).md5
	@sed 's/^/stage $(1): /' $(flow_hashes)/$(1).md5
endef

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

# INPUT_REGION=0 and OUTPUT_REGION=0 place without the pin regions, to measure what they cost
INPUT_REGION ?= 1
OUTPUT_REGION ?= 0
PIN_REGION_MARGIN ?= 9.72
PIN_REGION_FILL ?= 0.60

$(flow_hashes)/place: $(flow_results)/2_floorplan.odb flow-always
	$(call flow_hash,$(flow_place_inputs) <(echo INPUT_REGION=$(INPUT_REGION) OUTPUT_REGION=$(OUTPUT_REGION) PIN_REGION_MARGIN=$(PIN_REGION_MARGIN) PIN_REGION_FILL=$(PIN_REGION_FILL)))

$(flow_hashes)/cts: $(PLACED_ODB) flow-always
	$(call flow_hash,$(flow_cts_inputs) $(flow_cts_settings))

$(flow_hashes)/route: $(flow_results)/4_cts.odb flow-always
	$(call flow_hash,$(flow_route_inputs) <(echo DRT_ITERATIONS=$(DRT_ITERATIONS) ROUTE_CORES=$(ROUTE_CORES)))

# setup, hold, slew and capacitance repair on the routed database (flow/eco.tcl); ECO_REPAIR=0
# keeps the routed database as it is and only places the fill
ECO_REPAIR ?= 1

$(flow_hashes)/eco: $(flow_results)/5_2_route.odb flow-always
	$(call flow_hash,$(flow_eco_inputs) <(echo ECO_REPAIR=$(ECO_REPAIR)))

$(flow_hashes)/final: $(ROUTED_ODB) flow-always
	$(call flow_hash,$(flow_final_inputs))

.DELETE_ON_ERROR:

$(flow_results)/1_synth.v: $(flow_hashes)/synth
	$(orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $(flow_results)/1_2_yosys.v $@
	$(call flow_record,synth,1_synth.v 1_synth.sdc)

$(flow_results)/2_floorplan.odb: $(flow_hashes)/floorplan
	$(orfs) run RUN_SCRIPT=flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(orfs) do-floorplan "DIE_AREA=$$(sed -n 's/^DIE_AREA=//p' $(flow_results)/2_0_outline.txt)" \
		"CORE_AREA=$$(sed -n 's/^CORE_AREA=//p' $(flow_results)/2_0_outline.txt)"
	$(orfs) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=2_5_checks CHECK_STAGE=floorplan
	$(call flow_record,floorplan,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_floorplan.odb)

# global placement leaves the tables in an order that follows thread timing, so its database is
# put in an order fixed by its content before the spares and scan chains are added
flow_order = $(orfs) run RUN_SCRIPT=flow/order_write.tcl RUN_LOG_NAME_STEM=$(1)_order_write ORDER_STAGE=$(1) && \
	$(orfs) run RUN_SCRIPT=flow/order_read.tcl RUN_LOG_NAME_STEM=$(1)_order_read ORDER_STAGE=$(1)

$(PLACED_ODB): $(flow_hashes)/place
	$(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_order,3_3_place_gp)
	$(orfs) run RUN_SCRIPT=flow/global_place_post.tcl RUN_LOG_NAME_STEM=3_3_spares
	$(orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(orfs) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=3_6_checks CHECK_STAGE=place
	$(call flow_record,place,3_3_place_gp_unordered.odb 3_3_place_gp.def 3_3_place_gp.odb 3_4_place_resized.odb 3_place.odb)

$(flow_results)/4_cts.odb: $(flow_hashes)/cts
	$(orfs_cts) do-cts
	$(call flow_record,cts,4_1_cts.odb 4_cts.odb)

# the router runs to completion (the platform's limit of 64 passes); DRT_ITERATIONS=0 stops after
# the first pass, which is how placement changes are judged
DRT_ITERATIONS ?= 64
ROUTE_CORES := 12

$(flow_results)/5_2_route.odb: $(flow_hashes)/route
	$(orfs_route) do-5_1_grt
	$(call flow_order,5_1_grt)
	$(orfs_route) do-5_2_route NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS) \
		SKIP_ANTENNA_REPAIR_POST_DRT=$(if $(filter-out 64,$(DRT_ITERATIONS)),1,0)
	$(call flow_record,route,5_1_grt_unordered.odb 5_1_grt.def route.guide 5_1_grt.odb 5_2_route.odb)

# extraction rewrites the wires, so it runs in a session of its own ahead of the ECO, which
# also places the fill cells that the flow's own route stage would. The first round repairs and
# routes the whole block again; the second and third repair what the routing before them left
# (route-19: 32 slew violators at SS after the first round, setup -3.8 ps after the second) and
# route only the nets that they changed, and the fourth also sizes up the drivers that the
# extraction still finds over the slew limit. A round with nothing to repair writes its input again
#
# A round that meets DRT-1231 writes the pin to $(1)_pins.txt and stops; it is then run again from
# its input in a new session that also routes the nets around that pin, up to four sessions, each
# with a log of its own ($(1).log, $(1)_2.log, ...). Any other failure, or a session that stops
# without adding a pin, stops the stage
eco_round = rm -f $(flow_results)/$(1)_pins.txt; \
	for try in 1 2 3 4; do \
	  $(orfs_route) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1)$$(test $$try = 1 || echo _$$try) \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=$(2) ECO_INPUT=$(3) ECO_SPEF=$(4) ECO_OUTPUT=$(5) \
	    ECO_SPEF_OUT=$(6) ECO_REPORT=$(1)_drc.rpt ECO_PINS=$(flow_results)/$(1)_pins.txt && break; \
	  test $$try -lt 4 && test "$$(cat $(flow_results)/$(1)_pins.txt 2>/dev/null | wc -l)" -eq $$try \
	    || exit 1; \
	  echo "eco: round $(2) met DRT-1231 on $$(tail -n 1 $(flow_results)/$(1)_pins.txt); session $$((try + 1))"; \
	done

$(ROUTED_ODB): $(flow_hashes)/eco
	$(orfs_route) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call eco_round,5_4_eco,1,5_2_route.odb,5_4_eco_before.spef,5_4_eco_1.odb,5_4_eco_1.spef)
	$(call eco_round,5_5_eco,2,5_4_eco_1.odb,5_4_eco_1.spef,5_5_eco_2.odb,5_5_eco_2.spef)
	$(call eco_round,5_6_eco,3,5_5_eco_2.odb,5_5_eco_2.spef,5_6_eco_3.odb,5_6_eco_3.spef)
	$(call eco_round,5_7_eco,4,5_6_eco_3.odb,5_6_eco_3.spef,5_route.odb,5_7_eco_after.spef)
	$(call flow_record,eco,5_4_eco_1.odb 5_5_eco_2.odb 5_6_eco_3.odb 5_route.odb)

$(FINAL_ODB) $(FINAL_GDS) &: $(flow_hashes)/final
	$(orfs_route) do-finish do-gds
	klayout -b -r scripts/gds_no_dates.py -rd gds=$(FINAL_GDS)
	$(call flow_record,final,6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.gds)

.PHONY: synth floorplan place cts route eco final check-floorplan
synth: $(flow_results)/1_synth.v
floorplan: $(flow_results)/2_floorplan.odb
place: $(PLACED_ODB)
cts: $(flow_results)/4_cts.odb
route: $(flow_results)/5_2_route.odb
eco: $(ROUTED_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)

# the detailed router's violations by type, layer and place
# every stage's md5 in one list, for comparing two builds
.PHONY: stage-hashes
stage-hashes:
	@cat $(addprefix $(flow_hashes)/,$(addsuffix .md5,synth floorplan place cts route eco final))

.PHONY: route-summary
route-summary: $(flow_results)/5_2_route.odb
	python3 scripts/drc_summary.py $(flow_reports)/5_route_drc.rpt

# the placed layout judged as the placement records judge it: the own layout check's pin spans (its
# status is printed, since pins outside a span are a result here) and setup in the functional mode
# at SS with scan_en held low
.PHONY: place-report
place-report: $(PLACED_ODB)
	@mkdir -p $(flow_logs)
	CHECK_ODB=$(PLACED_ODB) openroad -no_splash -exit scripts/check_layout.tcl > $(flow_logs)/place_layout.log 2>&1; \
		echo "place-report: layout check status $$?"; grep -v '^\[' $(flow_logs)/place_layout.log | tail -40
	SLACK_ODB=$(abspath $(PLACED_ODB)) $(orfs) run RUN_SCRIPT=scripts/place_slack.tcl RUN_LOG_NAME_STEM=place_slack

check-floorplan: $(PLACED_ODB)
	$(orfs) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
