TILE_BUILD ?= build/vcu_tile
TOP_BUILD ?= build/vcu
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work

# A file of the finished build enters the hand-off through a stamp of its content, rewritten only when the
# content changes. The layout's rules are never asked for it, so a build that is not finished fails here
# and is not rebuilt.
handoff_input = $(patsubst /%,$(HANDOFF_WORK)/inputs/%.sum,$(abspath $(1)))

$(HANDOFF_WORK)/inputs/%.sum: FORCE
	@test -f /$* || { echo "hand-off input /$* is missing: make tile-final tile-abstract top-final first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum /$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.spef,vcu_tile.spef))

# top, whose LEF is written with its views
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.gds,vcu.gds))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.v,vcu.v))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.spef,vcu.spef))

# The views, the constraints, their timing check and the manifests come from the tools' rules. Without
# them there is no rule for the manifests, and the hand-off stops.
.PHONY: handoff FORCE
handoff: $(HANDOFF)/manifest.txt $(HANDOFF)/manifest.sha256

FORCE:
