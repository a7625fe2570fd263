TILE_BUILD ?= build/vcu_tile
TOP_BUILD ?= build/vcu
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_SIGNOFF_TILE ?= build/signoff_tile_full
HANDOFF_SIGNOFF_TOP ?= build/signoff_top_full
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# The margin, in ps, that an integrator takes off every port slack of the views. With it the views must
# read no more slack than sign-off in any port group and at any single port. In the hand-off of 353e554 they
# read up to 2.4 ps more than sign-off, on the top's output hold, and 0.4 ps more on the tile's input setup;
# in that of 9610e93 the worst single port read 3.9 ps more (the top's srv_rd_ready, setup in shift mode at SS).
HANDOFF_VIEW_MARGIN ?= 5

# A file of the finished build enters the hand-off through a stamp of its content, rewritten only when the
# content changes. Neither the layout's rules nor sign-off are asked for it, so a build that is not finished
# and signed off fails here and is not rebuilt.
handoff_input = $(patsubst /%,$(HANDOFF_WORK)/inputs/%.sum,$(abspath $(1)))

$(HANDOFF_WORK)/inputs/%.sum: FORCE
	@test -f /$* || { echo "hand-off input /$* is missing: run make signoff first, which finishes both levels" \
		"and signs them off"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum /$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The parasitics handed off are sign-off's own extraction of each corner, from which the views are written
# too. $(1) is the sign-off run folder and $(2) the corner.
signoff_spef = $(1)/parasitics/$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(2)))).spef

HANDOFF_FILES :=

# $(1) is the level, $(2) the file and $(3) its name in the hand-off
define handoff_file
$(HANDOFF)/$(1)/$(3): $(call handoff_input,$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(3)
endef

# tile
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.gds,vcu_tile.gds))
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/abstract/vcu_tile.lef,vcu_tile.lef))
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.v,vcu_tile.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,vcu_tile,\
	$(call signoff_spef,$(HANDOFF_SIGNOFF_TILE),$(corner)),vcu_tile_$(corner).spef)))

# top, whose LEF is written with its views
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.gds,vcu.gds))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.v,vcu.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,vcu,\
	$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(corner)),vcu_$(corner).spef)))

# The views, the constraints, their timing check and the manifests come from the tools' rules. Without
# them there is no rule for the manifests, and the hand-off stops.
.PHONY: handoff FORCE
handoff: $(HANDOFF)/manifest.txt $(HANDOFF)/manifest.sha256

FORCE:
