ECO1_DIR := build/eco1
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_RTL := $(patsubst rtl/%,$(ECO1_TREE)/rtl/%,$(sort $(wildcard rtl/*.v)))
eco1_stamps := $(ECO1_DIR)/stamps
eco1_others := $(shell find model tb tests constraints -type f ! -path '*/__pycache__/*' | sort)
eco1_patch = patch -d $(ECO1_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(1)

.PHONY: eco1-tree eco1-synth eco1-bench

# inputs by content
$(eco1_stamps)/rtl.hash: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.v)) eco/rtl.patch

$(eco1_stamps)/tree.hash: FORCE
	@scripts/stamp.sh $@ $(eco1_others) eco/model.patch eco/bench.patch

# patched RTL, which synthesis reads before the other patches exist
$(ECO1_TREE)/rtl.done: $(eco1_stamps)/rtl.hash | eco/rtl.patch
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r rtl $(ECO1_TREE)/
	$(call eco1_patch,eco/rtl.patch)
	touch $@

# The model and bench patches must leave rtl/ alone, because their stage is redone over the
# RTL stage without copying rtl/ again.
$(ECO1_TREE)/tree.done: $(ECO1_TREE)/rtl.done $(eco1_stamps)/tree.hash | eco/model.patch eco/bench.patch
	rm -rf $@ $(ECO1_TREE)/model $(ECO1_TREE)/tb $(ECO1_TREE)/tests $(ECO1_TREE)/constraints
	if grep -H -E '^\+\+\+ ([^/[:space:]]+/)?rtl/' eco/model.patch eco/bench.patch; then \
		echo "eco1-tree: only eco/rtl.patch may change rtl/"; exit 1; fi
	cp -r model tb tests constraints $(ECO1_TREE)/
	rm -rf $(ECO1_TREE)/model/__pycache__
	$(call eco1_patch,eco/model.patch)
	$(call eco1_patch,eco/bench.patch)

	cd $(ECO1_TREE) && python3 -m model.make_cases --out tests/cases
	cd $(ECO1_TREE) && python3 -m model.check_model
	cd $(ECO1_TREE) && python3 -m model.cr_arith
	touch $@

eco1-tree: $(ECO1_TREE)/tree.done

# the reference netlist of the ECO, from the patched RTL with the release's flow settings
eco1-synth: $(ECO1_TREE)/rtl.done
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO1_DIR)/flow FLOW_RTL="$(ECO1_RTL)"

eco1-bench: $(ECO1_TREE)/tree.done
	signoff run signoff/carrier_recovery_eco1.toml -j 4 --only lock,design,bench --out build/signoff_eco1_bench

# the FREQ read of the patched cr_table alone, with frequencies beyond the input contract, so that the
# saturation is exercised (the bench's streams stay within about 105 LSB)
eco1_saturation_faults = build/eco1/faults/saturation
eco1_saturation_expect_failure = status=$$?; if [ $$status -ne 1 ]; then \
	echo "FAIL eco1-saturation-faults: $(1) gave status $$status"; exit 1; fi

.PHONY: eco1-saturation eco1-saturation-faults

eco1-saturation: $(ECO1_TREE)/rtl.done
	@mkdir -p build/eco1/own
	set -o pipefail; SATURATION_RTL=$(ECO1_TREE)/rtl SATURATION_OUT=build/eco1/own/saturation \
		eco/check_freq_saturation.sh 2>&1 | tee build/eco1/own/saturation.log

# the bench must fail on a copy that truncates instead of saturating, and on one whose range test
# lets 2048 to 4095 and -4096 to -2049 through
eco1-saturation-faults: $(ECO1_TREE)/rtl.done
	rm -rf $(eco1_saturation_faults)
	mkdir -p $(eco1_saturation_faults)/truncated $(eco1_saturation_faults)/range
	cp $(ECO1_TREE)/rtl/*.v $(eco1_saturation_faults)/truncated/
	cp $(ECO1_TREE)/rtl/*.v $(eco1_saturation_faults)/range/
	sed -i 's/^\(  wire \[11:0\] freq_read = \).*;$$/\1freq_prev[11:0];/' $(eco1_saturation_faults)/truncated/cr_table.v
	sed -i 's/freq_prev\[19:11\] == {9{freq_prev\[19\]}}/freq_prev[19:12] == {8{freq_prev[19]}}/' \
		$(eco1_saturation_faults)/range/cr_table.v
	! cmp -s $(eco1_saturation_faults)/truncated/cr_table.v $(ECO1_TREE)/rtl/cr_table.v
	! cmp -s $(eco1_saturation_faults)/range/cr_table.v $(ECO1_TREE)/rtl/cr_table.v
	SATURATION_RTL=$(eco1_saturation_faults)/truncated SATURATION_OUT=$(eco1_saturation_faults)/truncated/out \
		eco/check_freq_saturation.sh; $(call eco1_saturation_expect_failure,the truncating copy)
	SATURATION_RTL=$(eco1_saturation_faults)/range SATURATION_OUT=$(eco1_saturation_faults)/range/out \
		eco/check_freq_saturation.sh; $(call eco1_saturation_expect_failure,the copy with the narrow range test)
	@echo "eco1-saturation-faults: the saturation bench failed on both broken copies"
