FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE ?= 1.0
HANDOFF_PORT_TOLERANCE ?= 10.0
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

# $(1) is the session's name, $(2) its tool and options, $(3) its script, $(4) its environment and $(5) the
# files it must write
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(sort $(dir $(5)))
	@echo "$(firstword $(2)) $(1)"
	@if $(4) $(2) $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 && for file in $(5); do test -s $$file || exit 1; done; then :; \
	else tail -20 $(HANDOFF_LOGS)/$(1).log; echo "$(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; fi
endef

LAYPNR := laypnr -threads $(HANDOFF_THREADS) -exit
OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit

TILE_HANDOFF_INPUTS := $(call handoff_input,$(TILE_BUILD)/12_finish.odb) flow/tile/common.tcl flow/tile/settings.tcl \
	scripts/handoff_spef.tcl $(SIGNOFF_HELPER)
TOP_HANDOFF_INPUTS := $(call handoff_input,$(TOP_BUILD)/layout/11_finish.odb) flow/top/common.tcl flow/top/settings.tcl \
	scripts/handoff_spef.tcl $(SIGNOFF_HELPER)
TOP_HANDOFF_ENV := TOP_RESULTS=$(TOP_BUILD)/layout TOP_REPORTS=$(HANDOFF_WORK)/reports TOP_HOOKS=$(TOP_HOOKS) \
	TILE_LEF=$(TILE_BUILD)/abstract/vcu_tile.lef TILE_LIB=$(TILE_BUILD)/abstract/vcu_tile_ss.lib
SDC_INPUTS := scripts/handoff_constraints.tcl scripts/handoff_sdc.tcl scripts/port_slacks.tcl scripts/handoff_spef.tcl \
	$(SIGNOFF_HELPER)
TIMING_INPUTS := scripts/handoff_timing.tcl scripts/port_slacks.tcl scripts/handoff_spef.tcl

# The top is timed against the tile's views of the flow, with scan_en free, as in sign-off.
top_tile_inputs = $(call handoff_input,$(TILE_BUILD)/abstract/vcu_tile.lef $(TILE_BUILD)/abstract/vcu_tile_$(1).lib)

# sign-off's timing of a level in one mode and corner, $(1) being the run folder
signoff_facts = $(1)/timing/$(2)/$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(3))))/sta.tsv

# $(1) is the mode and $(2) the corner
define handoff_rules
HANDOFF_FILES += $(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).lib $(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc \
	$(HANDOFF)/vcu/vcu_$(1)_$(2).lib $(HANDOFF)/vcu/vcu_$(1)_$(2).sdc
HANDOFF_SLACKS += $(foreach level,vcu_tile vcu,$(foreach set,reference netlist model,\
	$(HANDOFF_TIMING)/$(level)/$(1)_$(2)_$(set).tsv))
HANDOFF_SIGNOFF_FACTS += $(call handoff_input,$(call signoff_facts,$(HANDOFF_SIGNOFF_TILE),$(1),$(2)) \
	$(call signoff_facts,$(HANDOFF_SIGNOFF_TOP),$(1),$(2)))

# views, one mode and corner in each session
$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).lib: flow/tile/13_handoff_views.tcl constraints/vcu_tile_$(1).sdc \
		$(TILE_HANDOFF_INPUTS) $(call handoff_input,$(call signoff_spef,$(HANDOFF_SIGNOFF_TILE),$(2)))
	$$(call handoff_session,vcu_tile_$(1)_$(2)_views,$(LAYPNR),flow/tile/13_handoff_views.tcl,\
		TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(HANDOFF_THREADS) SIGNOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_SPEF=$(call signoff_spef,$(HANDOFF_SIGNOFF_TILE),$(2)) HANDOFF_DIR=$(HANDOFF)/vcu_tile,$$@)

$(HANDOFF)/vcu/vcu_$(1)_$(2).lib $(if $(filter func_ss,$(1)_$(2)),$(HANDOFF)/vcu/vcu.lef) &: \
		flow/top/13_handoff_views.tcl constraints/vcu_$(1).sdc $(TOP_HANDOFF_INPUTS) $(TOP_HOOKS) $(call top_tile_inputs,$(2)) \
		$(call handoff_input,$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(2)))
	$$(call handoff_session,vcu_$(1)_$(2)_views,$(LAYPNR),flow/top/13_handoff_views.tcl,\
		$(TOP_HANDOFF_ENV) SIGNOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/vcu \
		HANDOFF_SPEF=$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(2)) \
		HANDOFF_LEF=$(if $(filter func_ss,$(1)_$(2)),$(HANDOFF)/vcu/vcu.lef),\
		$(HANDOFF)/vcu/vcu_$(1)_$(2).lib $(if $(filter func_ss,$(1)_$(2)),$(HANDOFF)/vcu/vcu.lef))

# constraints, and the port slacks under the project's own
$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc $(HANDOFF_TIMING)/vcu_tile/$(1)_$(2)_reference.tsv &: \
		constraints/vcu_tile_$(1).sdc $(SDC_INPUTS) \
		$(call handoff_input,$(TILE_BUILD)/final.def $(call signoff_spef,$(HANDOFF_SIGNOFF_TILE),$(2)))
	$$(call handoff_session,vcu_tile_$(1)_$(2)_sdc,$(OPENROAD),scripts/handoff_constraints.tcl,\
		HANDOFF_LEVEL=vcu_tile SIGNOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty \
		HANDOFF_DEF=$(TILE_BUILD)/final.def HANDOFF_SPEF=$(call signoff_spef,$(HANDOFF_SIGNOFF_TILE),$(2)) \
		HANDOFF_SDC=$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc \
		HANDOFF_SLACKS=$(HANDOFF_TIMING)/vcu_tile/$(1)_$(2)_reference.tsv,\
		$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc $(HANDOFF_TIMING)/vcu_tile/$(1)_$(2)_reference.tsv)

$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc $(HANDOFF_TIMING)/vcu/$(1)_$(2)_reference.tsv &: constraints/vcu_$(1).sdc \
		$(SDC_INPUTS) $(call handoff_input,$(TOP_BUILD)/layout/final.def \
		$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(2))) \
		$(call top_tile_inputs,$(2))
	$$(call handoff_session,vcu_$(1)_$(2)_sdc,$(OPENROAD),scripts/handoff_constraints.tcl,\
		HANDOFF_LEVEL=vcu SIGNOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty \
		HANDOFF_DEF=$(TOP_BUILD)/layout/final.def HANDOFF_SPEF=$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(2)) \
		HANDOFF_TILE_LEF=$(TILE_BUILD)/abstract/vcu_tile.lef HANDOFF_TILE_LIB=$(TILE_BUILD)/abstract/vcu_tile_$(2).lib \
		HANDOFF_SDC=$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc \
		HANDOFF_SLACKS=$(HANDOFF_TIMING)/vcu/$(1)_$(2)_reference.tsv,\
		$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc $(HANDOFF_TIMING)/vcu/$(1)_$(2)_reference.tsv)

# the hand-off set timed alone, from its netlist and parasitics and from its Liberty view
# The netlist is timed in OpenROAD, the timer that sign-off runs. laypnr picks other arcs of the state-dependent
# cells on the same files (apb_psel hold 81.3 ps against 101.4 at SS), which would hide what the hand-off files
# themselves change.
$(HANDOFF_TIMING)/vcu_tile/$(1)_$(2)_netlist.tsv: $(TIMING_INPUTS) $(HANDOFF)/vcu_tile/vcu_tile.v \
		$(HANDOFF)/vcu_tile/vcu_tile_$(2).spef $(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc
	$$(call handoff_session,vcu_tile_$(1)_$(2)_netlist,$(OPENROAD),scripts/handoff_timing.tcl,\
		HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_LEVEL=vcu_tile HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/vcu_tile/vcu_tile.v \
		HANDOFF_SPEF=$(HANDOFF)/vcu_tile/vcu_tile_$(2).spef HANDOFF_SDC=$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc \
		HANDOFF_SLACKS=$$@,$$@)

$(HANDOFF_TIMING)/vcu_tile/$(1)_$(2)_model.tsv: $(TIMING_INPUTS) $(HANDOFF)/vcu_tile/vcu_tile.v \
		$(HANDOFF)/vcu_tile/vcu_tile.lef $(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).lib \
		$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc
	$$(call handoff_session,vcu_tile_$(1)_$(2)_model,$(LAYPNR),scripts/handoff_timing.tcl,\
		HANDOFF_LEVEL=vcu_tile HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/vcu_tile/vcu_tile.v \
		HANDOFF_LEF=$(HANDOFF)/vcu_tile/vcu_tile.lef HANDOFF_MODEL=$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).lib \
		HANDOFF_SDC=$(HANDOFF)/vcu_tile/vcu_tile_$(1)_$(2).sdc HANDOFF_SLACKS=$$@,$$@)

$(HANDOFF_TIMING)/vcu/$(1)_$(2)_netlist.tsv: $(TIMING_INPUTS) $(HANDOFF)/vcu/vcu.v $(HANDOFF)/vcu/vcu_$(2).spef \
		$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc $(call top_tile_inputs,$(2))
	$$(call handoff_session,vcu_$(1)_$(2)_netlist,$(OPENROAD),scripts/handoff_timing.tcl,\
		HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_LEVEL=vcu HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/vcu/vcu.v \
		HANDOFF_SPEF=$(HANDOFF)/vcu/vcu_$(2).spef HANDOFF_TILE_LEF=$(TILE_BUILD)/abstract/vcu_tile.lef \
		HANDOFF_TILE_LIB=$(TILE_BUILD)/abstract/vcu_tile_$(2).lib HANDOFF_SDC=$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc \
		HANDOFF_SLACKS=$$@,$$@)

$(HANDOFF_TIMING)/vcu/$(1)_$(2)_model.tsv: $(TIMING_INPUTS) $(HANDOFF)/vcu/vcu.v $(HANDOFF)/vcu/vcu.lef \
		$(HANDOFF)/vcu/vcu_$(1)_$(2).lib $(HANDOFF)/vcu/vcu_$(1)_$(2).sdc
	$$(call handoff_session,vcu_$(1)_$(2)_model,$(LAYPNR),scripts/handoff_timing.tcl,\
		HANDOFF_LEVEL=vcu HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/vcu/vcu.v \
		HANDOFF_LEF=$(HANDOFF)/vcu/vcu.lef HANDOFF_MODEL=$(HANDOFF)/vcu/vcu_$(1)_$(2).lib \
		HANDOFF_SDC=$(HANDOFF)/vcu/vcu_$(1)_$(2).sdc HANDOFF_SLACKS=$$@,$$@)
endef

HANDOFF_SLACKS :=
HANDOFF_SIGNOFF_FACTS :=
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rules,$(mode),$(corner)))))
HANDOFF_FILES += $(HANDOFF)/vcu/vcu.lef

# the hand-off set held against sign-off
$(HANDOFF_WORK)/timing.rpt: scripts/check_handoff_timing.py $(HANDOFF_SLACKS) $(HANDOFF_SIGNOFF_FACTS) \
		$(filter %.lib %.sdc,$(HANDOFF_FILES))
	python3 scripts/check_handoff_timing.py --handoff $(HANDOFF) --work $(HANDOFF_TIMING) --logs $(HANDOFF_LOGS) \
		--signoff vcu_tile=$(HANDOFF_SIGNOFF_TILE) --signoff vcu=$(HANDOFF_SIGNOFF_TOP) \
		--tolerance $(HANDOFF_TOLERANCE) --port-tolerance $(HANDOFF_PORT_TOLERANCE) \
		--view-margin $(HANDOFF_VIEW_MARGIN) --report $@

# the manifest names every file with its checksum, the commit, the tools and the sign-off runs of this build
$(HANDOFF)/manifest.txt $(HANDOFF)/manifest.sha256 &: tools/handoff_manifest.py $(HANDOFF_FILES) \
		$(HANDOFF_WORK)/timing.rpt FORCE
	python3 tools/handoff_manifest.py --handoff $(HANDOFF) --timing $(HANDOFF_WORK)/timing.rpt \
		--signoff vcu_tile=$(HANDOFF_SIGNOFF_TILE) --signoff vcu=$(HANDOFF_SIGNOFF_TOP)
