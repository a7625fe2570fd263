FLAT_BUILD := build/vcu/flat
FLAT_TIMEOUT ?= 3600
FLAT_THREADS ?= 4
FLAT_INPUTS := build/vcu/layout/final.v build/vcu/layout/final.spef build/vcu_tile/final.v build/vcu_tile/final.spef \
	/opt/signoff/sdc.tcl scripts/flat_timing.tcl scripts/clock_arrivals.tcl
FLAT_SUMMARIES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(FLAT_BUILD)/$(mode)/$(corner)/summary.txt))

# flat timing of the whole hierarchy, one laypnr session a mode and corner (the stem is MODE/CORNER), its log and
# wall time kept beside the reports
$(FLAT_BUILD)/%/summary.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "laypnr flat timing $*"
	@start=$$(date +%s); \
	if FLAT_CORNER=$(*F) FLAT_RESULTS=$(FLAT_BUILD) SIGNOFF_MODE=$(*D) timeout $(FLAT_TIMEOUT) \
		laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(@D)/timing.log 2>&1 && [ -s $@ ]; then \
		echo "flat_timing_$(*D)_$(*F) $$(( $$(date +%s) - start )) s" > $(@D)/run_time.txt; \
	else \
		tail -20 $(@D)/timing.log; rm -f $@; exit 1; \
	fi

$(filter $(FLAT_BUILD)/func/%,$(FLAT_SUMMARIES)): constraints/vcu_func.sdc
$(filter $(FLAT_BUILD)/shift/%,$(FLAT_SUMMARIES)): constraints/vcu_shift.sdc

.PHONY: flat-timing flat-timing-check
flat-timing: $(FLAT_SUMMARIES)

flat-timing-check: flat-timing
	python3 scripts/check_flat_timing.py --results $(FLAT_BUILD)
