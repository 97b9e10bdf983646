COMPARE_REFERENCE ?= views/release-1.1
COMPARE_NEW ?= build/flow/views
COMPARE_OUT ?= build/views_compare
compare_corners = ss tt ff
compare_faults = $(COMPARE_OUT)/faults

.PHONY: views-compare views-compare-faults

# moved arcs never fail the report, only a missing or extra arc (status 1) or an unreadable view (status 2)
views-compare:
	@mkdir -p $(COMPARE_OUT)
	set -o pipefail; python3 scripts/compare_liberty.py $(COMPARE_REFERENCE) $(COMPARE_NEW) \
		--csv $(COMPARE_OUT)/arcs.csv | tee $(COMPARE_OUT)/summary.txt

compare_expect = status=$$?; if [ $$status -ne $(1) ]; then echo "FAIL views-compare-faults: $(2) gave status $$status, expected $(1)"; exit 1; fi

# broken copies of the new views, each of which must fail with its own status
views-compare-faults:
	@mkdir -p $(compare_faults)/missing_arc $(compare_faults)/truncated
	cp $(foreach corner,$(compare_corners),$(COMPARE_NEW)/carrier_recovery_$(corner).lib) $(compare_faults)/missing_arc/
	cp $(foreach corner,$(compare_corners),$(COMPARE_NEW)/carrier_recovery_$(corner).lib) $(compare_faults)/truncated/

	# one arc less, the first timing group of s_axis_tvalid
	awk -v pin='pin("s_axis_tvalid")' 'index($$0, pin) { found = 1 } \
		found && !done && /timing\(\) \{/ { skip = 1 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; done = 1 }; next } \
		{ print }' $(COMPARE_NEW)/carrier_recovery_ss.lib > $(compare_faults)/missing_arc/carrier_recovery_ss.lib
	test $$(grep -c 'timing()' $(compare_faults)/missing_arc/carrier_recovery_ss.lib) \
		-eq $$(( $$(grep -c 'timing()' $(COMPARE_NEW)/carrier_recovery_ss.lib) - 1 ))
	python3 scripts/compare_liberty.py $(COMPARE_REFERENCE) $(compare_faults)/missing_arc \
		> $(compare_faults)/missing_arc.log; $(call compare_expect,1,the view without an arc)
	grep '^MISMATCH ss: s_axis_tvalid .* only in the reference view' $(compare_faults)/missing_arc.log

	# the tt view cut in half
	head -c $$(( $$(wc -c < $(COMPARE_NEW)/carrier_recovery_tt.lib) / 2 )) $(COMPARE_NEW)/carrier_recovery_tt.lib \
		> $(compare_faults)/truncated/carrier_recovery_tt.lib
	python3 scripts/compare_liberty.py $(COMPARE_REFERENCE) $(compare_faults)/truncated \
		> $(compare_faults)/truncated.log; $(call compare_expect,2,the truncated view)
	grep '^UNREADABLE $(compare_faults)/truncated/carrier_recovery_tt.lib' $(compare_faults)/truncated.log
	@echo "views-compare-faults: both broken copies failed with their own status"
