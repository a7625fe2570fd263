FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RESET_X_BUILD ?= build/reset_x
RESET_X_THREADS ?= 4
RESET_X_TIMEOUT ?= 300
RESET_X_SEED ?= 1
# plusargs of the testbenches, such as +core_reset_cycles=2 +idle_cycles=500
RESET_X_ARGS ?=
# RTL=COPY pairs that run a private copy in place of a design file
RESET_X_REPLACE ?=

RESET_X_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

reset_x_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
reset_x_swap = $(foreach file,$(1),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(RESET_X_REPLACE))),$(file)))

RESET_X_TILE_FILES := $(call reset_x_swap,$(call reset_x_design,vcu_tile)) tests/reset_x/vcu_tile_reset_x_tb.sv
RESET_X_TOP_FILES := $(call reset_x_swap,$(call reset_x_design,vcu)) tb/models/fakeram_256x128.sv \
	tests/reset_x/vcu_reset_x_tb.sv

# $(1) is the level, $(2) the files and $(3) the testbench. A run passes only on exit status 0 with
# RESETX PASS in its log.
define reset_x_run
	@rm -rf $(RESET_X_BUILD)/$(1) && mkdir -p $(RESET_X_BUILD)/$(1)
	@printf '%s\n' $(2) > $(RESET_X_BUILD)/$(1)/files.f
	@echo "-v $(RESET_X_CELLS)" >> $(RESET_X_BUILD)/$(1)/files.f
	@echo "reset X simulation of $(1)"
	@start=$$(date +%s); status=0; \
	timeout $(RESET_X_TIMEOUT) poppy sim -f $(RESET_X_BUILD)/$(1)/files.f --top $(3) --seed $(RESET_X_SEED) \
		--threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) $(RESET_X_ARGS) \
		> $(RESET_X_BUILD)/$(1)/sim.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'RESETX PASS' $(RESET_X_BUILD)/$(1)/sim.log; then verdict=PASS; else verdict=FAIL; fi; \
	{ echo "reset X check of $(1): $$verdict"; \
	  echo "log $(RESET_X_BUILD)/$(1)/sim.log, simulator exit $$status, $$(( $$(date +%s) - start )) s"; \
	  echo "files: $(filter-out tests/% tb/%,$(2))" | fold -s -w 110; echo; \
	  grep '^RESETX [a-z]' $(RESET_X_BUILD)/$(1)/sim.log; } > $(RESET_X_BUILD)/$(1).rpt; \
	cat $(RESET_X_BUILD)/$(1).rpt; \
	[ $$verdict = PASS ]
endef

.PHONY: reset-check reset-check-tile reset-check-top

reset-check: reset-check-tile reset-check-top

reset-check-tile:
	$(call reset_x_run,vcu_tile,$(RESET_X_TILE_FILES),vcu_tile_reset_x_tb)

reset-check-top:
	$(call reset_x_run,vcu,$(RESET_X_TOP_FILES),vcu_reset_x_tb)
