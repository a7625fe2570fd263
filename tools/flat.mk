FLAT_BUILD := build/vcu/flat
FLAT_TIMEOUT ?= 3600
FLAT_THREADS ?= 4
FLAT_INPUTS := build/vcu/layout/final.v build/vcu/layout/final.spef build/vcu_tile/final.v build/vcu_tile/final.spef \
	constraints/vcu_func.sdc /opt/signoff/sdc.tcl scripts/flat_timing.tcl scripts/clock_arrivals.tcl

# flat timing of the whole hierarchy, one laypnr session a corner, its log and wall time kept beside the reports
$(FLAT_BUILD)/%/summary.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "laypnr flat timing $*"
	@start=$$(date +%s); \
	if FLAT_CORNER=$* FLAT_RESULTS=$(FLAT_BUILD) SIGNOFF_MODE=func timeout $(FLAT_TIMEOUT) \
		laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(@D)/timing.log 2>&1 && [ -s $@ ]; then \
		echo "flat_timing_$* $$(( $$(date +%s) - start )) s" > $(@D)/run_time.txt; \
	else \
		tail -20 $(@D)/timing.log; rm -f $@; exit 1; \
	fi

.PHONY: flat-timing flat-timing-check
flat-timing: $(FLAT_BUILD)/ss/summary.txt $(FLAT_BUILD)/ff/summary.txt

flat-timing-check: flat-timing
	python3 scripts/check_flat_timing.py
