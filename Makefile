SHELL := /bin/bash
export TMPDIR := /tmp

TOP := carrier_recovery
CONFIG := signoff/$(TOP).toml
STAMPS := build/stamps
SIGNOFF_CORES ?= 8
FUNCTION_CORES ?= 4

MODEL_SOURCES := $(sort $(wildcard model/*.py))
RTL_SOURCES := $(sort $(wildcard rtl/*.v))
CASES := qpsk psk8 apsk16 apsk32 mixed workload config flush overflow errors reset review

.PHONY: all ci ci-function ci-flow vectors check-vectors model-check bench function early picture picture-cts picture-route signoff clean FORCE

all: place

# model and vectors
$(STAMPS)/model.hash: FORCE
	@scripts/stamp.sh $@ $(MODEL_SOURCES)

build/vectors/done: $(STAMPS)/model.hash
	rm -rf build/vectors
	mkdir -p build/vectors
	python3 -m model.make_cases --out build/vectors
	touch $@

vectors: build/vectors/done
	cp build/vectors/*.in build/vectors/*.exp tests/cases/

check-vectors: build/vectors/done
	for name in $(CASES); do cmp build/vectors/$$name.in tests/cases/$$name.in && cmp build/vectors/$$name.exp tests/cases/$$name.exp || exit 1; done

model-check:
	python3 -m model.cr_arith
	python3 -m model.check_model
	python3 -m model.schedule

# sign-off runs, each in its own folder
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_function

include flow/flow.mk
include flow/views.mk
include scripts/own_checks.mk
include scripts/cell_count.mk
include scripts/compare_liberty.mk

early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff_early

# the whole sign-off from a clean checkout: layout to GDS and the hand-off views, the sign-off command
# in both modes at every corner, then the project's own scripts, which run whatever the command's verdict
signoff: $(FINAL_ODB) $(FINAL_GDS) views
	status=0; \
	signoff run $(CONFIG) -D work=$(FLOW_WORK) -j $(SIGNOFF_CORES) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	exit $$status

# the placement picture that the README shows
picture: $(PLACED_ODB)
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=runs/place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# the layout after the clock tree
picture-cts: $(flow_results)/4_cts.odb
	PICTURE_ODB=$< PICTURE_PNG=runs/cts.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# the routed layout, signal and clock wires shown, power straps hidden
picture-route: $(FINAL_ODB)
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=runs/route.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_route.tcl

# the test command: model checks first, then the bench and mutants beside the flow, on cores of their own
ci:
	$(MAKE) --no-print-directory model-check check-vectors
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j1 function
	$(MAKE) --no-print-directory own-interlock
	$(MAKE) --no-print-directory own-saturation own-saturation-faults
	$(MAKE) --no-print-directory views-compare-faults COMPARE_NEW=views COMPARE_OUT=build/views_compare_ci

ci-flow:
	$(MAKE) --no-print-directory -j1 place early
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LISTED_MISSES=utilization

clean:
	rm -rf build/*

FORCE:
