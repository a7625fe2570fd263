TILE_BUILD ?= build/vcu_tile
TOP_BUILD ?= build/vcu
HANDOFF ?= build/handoff

HANDOFF_FILES :=

# $(1) is the level, $(2) the file and $(3) its name in the hand-off
define handoff_file
$(HANDOFF)/$(1)/$(3): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(3)
endef

# tile
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.gds,vcu_tile.gds))
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/abstract/vcu_tile.lef,vcu_tile.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/abstract/vcu_tile_$(corner).lib,vcu_tile_$(corner).lib)))
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.v,vcu_tile.v))
$(eval $(call handoff_file,vcu_tile,$(TILE_BUILD)/final.spef,vcu_tile.spef))
$(eval $(call handoff_file,vcu_tile,constraints/vcu_tile_func.sdc,vcu_tile_func.sdc))
$(eval $(call handoff_file,vcu_tile,constraints/vcu_tile_shift.sdc,vcu_tile_shift.sdc))

# top
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.gds,vcu.gds))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/abstract/vcu.lef,vcu.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff_file,vcu,$(TOP_BUILD)/abstract/vcu_$(corner).lib,vcu_$(corner).lib)))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.v,vcu.v))
$(eval $(call handoff_file,vcu,$(TOP_BUILD)/layout/final.spef,vcu.spef))
$(eval $(call handoff_file,vcu,constraints/vcu_func.sdc,vcu_func.sdc))
$(eval $(call handoff_file,vcu,constraints/vcu_shift.sdc,vcu_shift.sdc))

# checksums of every copied file
$(HANDOFF)/manifest.sha256: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > manifest.sha256.new
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.sha256
