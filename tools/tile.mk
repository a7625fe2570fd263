FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TILE_BUILD ?= build/vcu_tile
TILE_SYNTH_NETLIST ?= $(TILE_BUILD)/synth/vcu_tile.v
TILE_SDC ?= constraints/vcu_tile_func.sdc
TILE_VIEWS_SDC ?= constraints/vcu_tile_views.sdc
TILE_THREADS ?= 8
TILE_FLOW := flow/tile
TILE_SUMS := $(TILE_BUILD)/sums
TILE_LOGS := $(TILE_BUILD)/logs
TILE_HOOKS := tools/tile_hooks.tcl

TILE_ENV := TILE_BUILD=$(TILE_BUILD) TILE_SYNTH_NETLIST=$(TILE_SYNTH_NETLIST) TILE_SDC=$(TILE_SDC) \
	TILE_VIEWS_SDC=$(TILE_VIEWS_SDC) TILE_THREADS=$(TILE_THREADS) TILE_HOOKS=$(TILE_HOOKS)
TILE_COMMON := $(TILE_FLOW)/common.tcl $(TILE_FLOW)/settings.tcl $(TILE_HOOKS) $(TILE_SDC)

# A stage depends on the checksums of its inputs, which change only with their
# content, so touching a file or rerunning an earlier stage to the same result
# redoes nothing.
tile_sums = $(addprefix $(TILE_SUMS)/,$(addsuffix .sum,$(1)))

$(TILE_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) is the stage, $(2) a name for its log when one stage runs more than once, $(3) more environment
define tile_run
	@mkdir -p $(TILE_LOGS)
	@echo "laypnr $(or $(2),$(1))"
	@start=$$(date +%s); \
	if $(TILE_ENV) $(3) laypnr -exit $(TILE_FLOW)/$(1).tcl > $(TILE_LOGS)/$(or $(2),$(1)).log 2>&1; then \
		echo "$(or $(2),$(1)) $$(( $$(date +%s) - start )) s" >> $(TILE_LOGS)/run_times.txt; \
	else \
		tail -20 $(TILE_LOGS)/$(or $(2),$(1)).log; exit 1; \
	fi
endef

$(TILE_BUILD)/1_floorplan.odb: $(call tile_sums,$(TILE_FLOW)/1_floorplan.tcl $(TILE_COMMON) $(TILE_SYNTH_NETLIST))
	$(call tile_run,1_floorplan)

$(TILE_BUILD)/2_power.odb: $(call tile_sums,$(TILE_FLOW)/2_power.tcl $(TILE_COMMON) $(TILE_BUILD)/1_floorplan.odb)
	$(call tile_run,2_power)

$(TILE_BUILD)/3_scan_swap.odb: $(call tile_sums,$(TILE_FLOW)/3_scan_swap.tcl $(TILE_COMMON) $(TILE_BUILD)/2_power.odb)
	$(call tile_run,3_scan_swap)

$(TILE_BUILD)/4_global_place.odb: $(call tile_sums,$(TILE_FLOW)/4_global_place.tcl $(TILE_COMMON) $(TILE_BUILD)/3_scan_swap.odb)
	$(call tile_run,4_global_place)

$(TILE_BUILD)/5_scan_stitch.odb: $(call tile_sums,$(TILE_FLOW)/5_scan_stitch.tcl $(TILE_COMMON) $(TILE_BUILD)/4_global_place.odb)
	$(call tile_run,5_scan_stitch)

$(TILE_BUILD)/6_place.odb $(TILE_BUILD)/place.def $(TILE_BUILD)/6_place.v &: $(call tile_sums,$(TILE_FLOW)/6_place.tcl $(TILE_FLOW)/path_groups.tcl $(TILE_COMMON) $(TILE_BUILD)/5_scan_stitch.odb)
	$(call tile_run,6_place)

$(TILE_BUILD)/7_trial_cts.odb: $(call tile_sums,$(TILE_FLOW)/7_trial_cts.tcl $(TILE_FLOW)/path_groups.tcl $(TILE_COMMON) $(TILE_BUILD)/6_place.odb)
	$(call tile_run,7_trial_cts)

$(TILE_BUILD)/9_cts.odb: $(call tile_sums,$(TILE_FLOW)/9_cts.tcl $(TILE_FLOW)/path_groups.tcl $(TILE_COMMON) $(TILE_BUILD)/6_place.odb)
	$(call tile_run,9_cts)

$(TILE_BUILD)/10_global_route.odb: $(call tile_sums,$(TILE_FLOW)/10_global_route.tcl $(TILE_FLOW)/path_groups.tcl \
		$(TILE_COMMON) $(TILE_BUILD)/9_cts.odb)
	$(call tile_run,10_global_route)

$(TILE_BUILD)/11_detail_route.odb: $(call tile_sums,$(TILE_FLOW)/11_detail_route.tcl $(TILE_COMMON) \
		$(TILE_BUILD)/10_global_route.odb)
	$(call tile_run,11_detail_route)

# an ECO stage, where one is needed, goes between the routed database and the finish
TILE_ROUTED ?= 11_detail_route

$(TILE_BUILD)/12_finish.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef &: $(call tile_sums,$(TILE_FLOW)/12_finish.tcl \
		$(TILE_FLOW)/path_groups.tcl $(TILE_COMMON) $(TILE_BUILD)/$(TILE_ROUTED).odb)
	$(call tile_run,12_finish,12_finish,TILE_ROUTED=$(TILE_ROUTED))

$(TILE_BUILD)/final.gds: $(call tile_sums,$(TILE_FLOW)/stream_gds.py $(TILE_BUILD)/final.def)
	@echo "klayout final.gds"
	@FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(TILE_BUILD)/final.def -rd gds_file=$@ -rd top_cell=vcu_tile \
		-r $(TILE_FLOW)/stream_gds.py > $(TILE_LOGS)/stream_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/stream_gds.log; exit 1; }

# the routed netlist, with its scan chains and the tree's buffers, is the last one the flow writes
TILE_NETLIST := $(TILE_BUILD)/final.v

# the views are written from the routed tile, which the top is placed against
TILE_ABSTRACT_INPUTS := $(call tile_sums,$(TILE_FLOW)/8_abstract.tcl $(TILE_COMMON) $(TILE_VIEWS_SDC) \
	$(TILE_BUILD)/12_finish.odb $(TILE_BUILD)/final.spef)
TILE_ABSTRACT := $(TILE_BUILD)/abstract/vcu_tile.lef $(TILE_BUILD)/abstract/vcu_tile_ss.lib \
	$(TILE_BUILD)/abstract/vcu_tile_tt.lib $(TILE_BUILD)/abstract/vcu_tile_ff.lib

# the LEF comes with the slow view; each corner's view is written in a session of its own
$(TILE_BUILD)/abstract/vcu_tile.lef $(TILE_BUILD)/abstract/vcu_tile_ss.lib &: $(TILE_ABSTRACT_INPUTS)
	$(call tile_run,8_abstract,8_abstract_ss,TILE_CORNER=SS)

$(TILE_BUILD)/abstract/vcu_tile_tt.lib: $(TILE_ABSTRACT_INPUTS)
	$(call tile_run,8_abstract,8_abstract_tt,TILE_CORNER=TT)

$(TILE_BUILD)/abstract/vcu_tile_ff.lib: $(TILE_ABSTRACT_INPUTS)
	$(call tile_run,8_abstract,8_abstract_ff,TILE_CORNER=FF)

$(TILE_BUILD)/place.png: $(TILE_BUILD)/place.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(TILE_LOGS)/place_image.log 2>&1

.PHONY: tile-floorplan tile-place tile-trial-cts tile-cts tile-route tile-final tile-abstract tile-image tile-check \
	tile-early tile-signoff
tile-floorplan: $(TILE_BUILD)/2_power.odb
tile-place: $(TILE_BUILD)/6_place.odb
tile-trial-cts: $(TILE_BUILD)/7_trial_cts.odb
tile-cts: $(TILE_BUILD)/9_cts.odb
tile-route: $(TILE_BUILD)/$(TILE_ROUTED).odb
tile-final: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds
tile-abstract: $(TILE_ABSTRACT)
tile-image: $(TILE_BUILD)/place.png
tile-check: $(TILE_BUILD)/final.def
	python3 scripts/check_floorplan.py tile --def $< --settings $(TILE_FLOW)/settings.tcl \
		--report $(TILE_BUILD)/reports/check_floorplan.rpt
tile-early: $(TILE_BUILD)/place.def
	signoff run signoff/vcu_tile.toml --early $< --out build/signoff_early_tile
tile-signoff: tile-final
	signoff run signoff/vcu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_tile_full
