TOP_BUILD ?= build/vcu
TOP_NETLIST ?= $(TOP_BUILD)/synth/vcu.v
TOP_SDC ?= constraints/vcu_func.sdc
TOP_TILE_LEF ?= build/vcu_tile/abstract/vcu_tile.lef
TOP_TILE_LIB ?= build/vcu_tile/abstract/vcu_tile_ss.lib
TOP_THREADS := 8
TOP_FLOW := flow/top
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SUMS := $(TOP_BUILD)/sums
TOP_HOOKS := tools/top_hooks.tcl

# set to 1 to stop the flow after placement when the placed worst slack misses the limit
TOP_STOP_ON_SLACK ?= 0

TOP_ENV := TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
	TOP_RESULTS=$(TOP_LAYOUT) TOP_REPORTS=$(TOP_REPORTS) TOP_HOOKS=$(TOP_HOOKS)
TOP_COMMON := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_HOOKS) $(TOP_SDC)

# Stages depend on checksums of their inputs, as in the tile's rules, so that only a
# change of content redoes a stage.
top_sums = $(addprefix $(TOP_SUMS)/,$(addsuffix .sum,$(1)))

$(TOP_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one laypnr session a stage, its log kept and its wall time added to run_times.txt
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_LAYOUT) $(TOP_REPORTS)
	@echo "laypnr $(1)"
	@start=$$(date +%s); \
	if $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/run_times.txt; \
	else \
		tail -20 $(TOP_LOGS)/$(1).log; exit 1; \
	fi
endef

# The placement stage writes its verdict on the first line of 6_place.rpt; the
# check runs apart from the stage, so that a miss keeps the placed database.
define top_slack_check
	@if [ "$(TOP_STOP_ON_SLACK)" = 1 ] && ! head -1 $(TOP_REPORTS)/6_place.rpt | grep -q ': met$$'; then \
		head -1 $(TOP_REPORTS)/6_place.rpt; echo "placed worst slack misses the limit"; exit 1; \
	fi
endef

$(TOP_LAYOUT)/1_floorplan.odb: $(call top_sums,$(TOP_FLOW)/1_floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) \
		$(TOP_TILE_LEF) $(TOP_TILE_LIB))
	$(call top_run,1_floorplan)

$(TOP_LAYOUT)/2_power.odb: $(call top_sums,$(TOP_FLOW)/2_power.tcl $(TOP_COMMON) $(TOP_LAYOUT)/1_floorplan.odb)
	$(call top_run,2_power)

$(TOP_LAYOUT)/3_scan_swap.odb: $(call top_sums,$(TOP_FLOW)/3_scan_swap.tcl $(TOP_COMMON) $(TOP_LAYOUT)/2_power.odb)
	$(call top_run,3_scan_swap)

$(TOP_LAYOUT)/4_global_place.odb: $(call top_sums,$(TOP_FLOW)/4_global_place.tcl $(TOP_COMMON) \
		$(TOP_LAYOUT)/3_scan_swap.odb)
	$(call top_run,4_global_place)

$(TOP_LAYOUT)/5_scan_stitch.odb: $(call top_sums,$(TOP_FLOW)/5_scan_stitch.tcl $(TOP_COMMON) \
		$(TOP_LAYOUT)/4_global_place.odb)
	$(call top_run,5_scan_stitch)

$(TOP_LAYOUT)/6_place.odb $(TOP_LAYOUT)/6_place.def $(TOP_REPORTS)/6_place.rpt &: $(call top_sums,$(TOP_FLOW)/6_place.tcl $(TOP_FLOW)/scan_enable_tree.tcl \
		$(TOP_COMMON) $(TOP_LAYOUT)/5_scan_stitch.odb)
	$(call top_run,6_place)

$(TOP_LAYOUT)/7_global_route.odb $(TOP_REPORTS)/7_gcells.csv &: $(call top_sums,$(TOP_FLOW)/7_global_route.tcl \
		$(TOP_FLOW)/spine_cuts.tcl $(TOP_COMMON) $(TOP_LAYOUT)/6_place.odb)
	$(top_slack_check)
	$(call top_run,7_global_route)

$(TOP_LAYOUT)/8_cts.odb: $(call top_sums,$(TOP_FLOW)/8_cts.tcl $(TOP_FLOW)/scan_order.tcl $(TOP_COMMON) $(TOP_LAYOUT)/6_place.odb \
		build/vcu_tile/abstract/vcu_tile_ff.lib)
	$(top_slack_check)
	$(call top_run,8_cts)

$(TOP_LAYOUT)/9_global_route.odb: $(call top_sums,$(TOP_FLOW)/9_global_route.tcl $(TOP_FLOW)/spine_cuts.tcl \
		$(TOP_COMMON) $(TOP_LAYOUT)/8_cts.odb)
	$(call top_run,9_global_route)

# the stage keeps its database when violations are left, and reports them
$(TOP_LAYOUT)/10_detail_route.odb: $(call top_sums,$(TOP_FLOW)/10_detail_route.tcl $(TOP_COMMON) \
		$(TOP_LAYOUT)/9_global_route.odb)
	$(call top_run,10_detail_route)

# the ECO stage mends the last setup misses on the routed database
$(TOP_LAYOUT)/10_eco.odb: $(call top_sums,$(TOP_FLOW)/10_eco.tcl $(TOP_COMMON) $(TOP_LAYOUT)/10_detail_route.odb)
	$(call top_run,10_eco)

# final.spef is left out where extraction refuses a layout that still has shorts
$(TOP_LAYOUT)/11_finish.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v &: \
		$(call top_sums,$(TOP_FLOW)/11_finish.tcl $(TOP_COMMON) $(TOP_LAYOUT)/10_eco.odb)
	$(call top_run,11_finish)

# cells, SRAMs and tiles merged under the routed top; the SRAM has no layout in the platform
$(TOP_LAYOUT)/final.gds: $(call top_sums,$(TOP_FLOW)/stream_gds.py $(TOP_LAYOUT)/final.def $(TOP_TILE_LEF) \
		build/vcu_tile/final.gds)
	@echo "klayout final.gds"
	@start=$$(date +%s); \
	if FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(TOP_LAYOUT)/final.def -rd gds_file=$@ -rd top_cell=vcu \
		-rd tile_lef=$(TOP_TILE_LEF) -rd tile_gds=build/vcu_tile/final.gds \
		-r $(TOP_FLOW)/stream_gds.py > $(TOP_LOGS)/stream_gds.log 2>&1; then \
		echo "stream_gds $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/run_times.txt; \
	else \
		tail -20 $(TOP_LOGS)/stream_gds.log; exit 1; \
	fi

$(TOP_BUILD)/place.png: $(call top_sums,$(TOP_LAYOUT)/6_place.def $(TOP_FLOW)/image.tcl $(TOP_TILE_LEF))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_LAYOUT)/6_place.def LAYOUT_IMAGE=$@ TILE_LEF=$(TOP_TILE_LEF) \
		openroad -no_init -no_splash -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/place_image.log 2>&1

$(TOP_BUILD)/congestion.png: $(call top_sums,$(TOP_REPORTS)/7_gcells.csv scripts/congestion_image.py)
	python3 scripts/congestion_image.py $(TOP_REPORTS)/7_gcells.csv $@

.PHONY: top-floorplan top-place top-route top-images top-check top-early top-cts top-groute top-droute top-final \
	top-signoff
top-floorplan: $(TOP_LAYOUT)/2_power.odb
top-place: $(TOP_LAYOUT)/6_place.odb
	$(top_slack_check)
top-route: $(TOP_LAYOUT)/7_global_route.odb
top-images: $(TOP_BUILD)/place.png $(TOP_BUILD)/congestion.png
top-check: $(TOP_LAYOUT)/6_place.def
	python3 scripts/check_floorplan.py top --def $< --settings $(TOP_FLOW)/settings.tcl \
		--lef $(TOP_TILE_LEF) --report $(TOP_REPORTS)/check_floorplan.rpt
top-early: $(TOP_LAYOUT)/6_place.def
	signoff run signoff/vcu.toml --early $< --out build/signoff_early_top
top-cts: $(TOP_LAYOUT)/8_cts.odb
top-groute: $(TOP_LAYOUT)/9_global_route.odb
top-droute: $(TOP_LAYOUT)/10_detail_route.odb
top-final: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds
top-signoff: top-final
	signoff run signoff/vcu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_top_full

# hand-off views of the routed top
TOP_VIEWS_SDC ?= constraints/vcu_views.sdc
TOP_VIEW_THREADS ?= 4
TOP_ABSTRACT := $(TOP_BUILD)/abstract

top_tile_view = $(patsubst %_ss.lib,%_$(1).lib,$(TOP_TILE_LIB))

# the finish stage leaves final.spef out where extraction refuses the layout
$(TOP_LAYOUT)/final.spef: $(TOP_LAYOUT)/11_finish.odb
	@test -f $@ || { echo "no $@: extraction refused the layout, see $(TOP_REPORTS)/11_finish.rpt"; exit 1; }

TOP_VIEW_INPUTS := $(call top_sums,$(TOP_FLOW)/12_abstract.tcl $(TOP_COMMON) $(TOP_VIEWS_SDC) \
	$(TOP_LAYOUT)/11_finish.odb $(TOP_LAYOUT)/final.spef)

# $(1) is the corner, in a laypnr session of its own
define top_view_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS) $(TOP_ABSTRACT)
	@echo "laypnr 12_abstract_$(1)"
	@start=$$(date +%s); \
	if $(TOP_ENV) TOP_VIEWS_SDC=$(TOP_VIEWS_SDC) TOP_CORNER=$(1) laypnr -threads $(TOP_VIEW_THREADS) \
		-exit $(TOP_FLOW)/12_abstract.tcl > $(TOP_LOGS)/12_abstract_$(1).log 2>&1; then \
		echo "12_abstract_$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/run_times.txt; \
	else \
		tail -20 $(TOP_LOGS)/12_abstract_$(1).log; exit 1; \
	fi
endef

# the LEF comes with the slow view
$(TOP_ABSTRACT)/vcu.lef $(TOP_ABSTRACT)/vcu_ss.lib &: $(TOP_VIEW_INPUTS) $(call top_sums,$(call top_tile_view,ss))
	$(call top_view_run,ss)

$(TOP_ABSTRACT)/vcu_tt.lib: $(TOP_VIEW_INPUTS) $(call top_sums,$(call top_tile_view,tt))
	$(call top_view_run,tt)

$(TOP_ABSTRACT)/vcu_ff.lib: $(TOP_VIEW_INPUTS) $(call top_sums,$(call top_tile_view,ff))
	$(call top_view_run,ff)

.PHONY: top-abstract
top-abstract: $(TOP_ABSTRACT)/vcu.lef $(TOP_ABSTRACT)/vcu_ss.lib $(TOP_ABSTRACT)/vcu_tt.lib $(TOP_ABSTRACT)/vcu_ff.lib

# worst slack at the SRAMs' inputs by pin group, one mode and corner a session, for the run records
SRAM_PIN_SETS := func_ss func_ff shift_ss shift_ff
SRAM_PIN_TABLES := $(foreach set,$(SRAM_PIN_SETS),$(TOP_REPORTS)/sram_pins_$(set).tsv)

$(TOP_REPORTS)/sram_pins_%.tsv: $(TOP_FLOW)/sram_pins.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl \
		constraints/vcu_func.sdc constraints/vcu_shift.sdc $(TOP_LAYOUT)/11_finish.odb $(TOP_LAYOUT)/final.spef
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "laypnr sram_pins_$*"
	@if $(TOP_ENV) TOP_SDC=constraints/vcu_$(word 1,$(subst _, ,$*)).sdc SRAM_PINS_MODE=$(word 1,$(subst _, ,$*)) \
		SRAM_PINS_CORNER=$(word 2,$(subst _, ,$*)) SRAM_PINS_TABLE=$@ laypnr -threads $(TOP_VIEW_THREADS) \
		-exit $(TOP_FLOW)/sram_pins.tcl > $(TOP_LOGS)/sram_pins_$*.log 2>&1 && test -s $@; then :; else \
		tail -20 $(TOP_LOGS)/sram_pins_$*.log; exit 1; \
	fi

.PHONY: sram-pins
sram-pins: $(SRAM_PIN_TABLES)
	@cat $(SRAM_PIN_TABLES) | awk -F'\t' 'NR == 1 || $$1 != "mode"' > $(TOP_REPORTS)/sram_pins.tsv
	@echo "$(TOP_REPORTS)/sram_pins.tsv"
