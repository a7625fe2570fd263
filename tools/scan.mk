FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 900
SCAN_PATTERN_BITS ?= 200

# the routed tile once it exists, else the placed one
SCAN_TILE_NETLIST ?= $(firstword $(wildcard build/vcu_tile/final.v) build/vcu_tile/6_place.v)
SCAN_TILE_CHAINS ?= build/vcu_tile/scan_chains.txt
# the routed top once it exists, else the placed one
SCAN_TOP_DB ?= $(firstword $(wildcard build/vcu/layout/11_finish.odb) build/vcu/layout/6_place.odb)
# the chains as the clock tree stage reordered them
SCAN_TOP_CHAINS ?= build/vcu/reports/8_scan_chains.txt
# left empty, the netlist is written from a copy of SCAN_TOP_DB
SCAN_TOP_NETLIST ?=

SCAN_POPPY := poppy sim --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# $(1) is the level and $(2) its folder. The report fails on any exit status but 0 and on any chain
# without a result.
define scan_simulate
	@echo "scan shift simulation of $(1)"
	@start=$$(date +%s); status=0; \
	(cd $(2) && exec timeout $(SCAN_TIMEOUT) $(SCAN_POPPY) -f files.f) > $(2)/sim.log 2>&1 || status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(2)/run_time.txt; \
	python3 scripts/scan_shift.py report --name $(1) --table $(2)/chains.tsv --log $(2)/sim.log \
		--status $$status --pattern-bits $(SCAN_PATTERN_BITS) --out $(SCAN_BUILD)/$(1).rpt
endef

.PHONY: scan-check scan-check-tile scan-check-top

scan-check: scan-check-tile scan-check-top

# the inputs are copied first, since the layout may rewrite them during the run
scan-check-tile:
	@rm -rf $(SCAN_BUILD)/tile && mkdir -p $(SCAN_BUILD)/tile
	@cp $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/tile/vcu_tile.v
	@cp $(SCAN_TILE_CHAINS) $(SCAN_BUILD)/tile/scan_chains.txt
	@cd $(SCAN_BUILD)/tile && sha256sum vcu_tile.v scan_chains.txt > source.txt
	@echo "vcu_tile.v from $(SCAN_TILE_NETLIST)" >> $(SCAN_BUILD)/tile/source.txt
	@python3 scripts/scan_shift.py prepare --netlist $(SCAN_BUILD)/tile/vcu_tile.v \
		--chains $(SCAN_BUILD)/tile/scan_chains.txt --pattern-bits $(SCAN_PATTERN_BITS) --out $(SCAN_BUILD)/tile
	$(call scan_simulate,vcu_tile,$(SCAN_BUILD)/tile)

scan-check-top:
	@rm -rf $(SCAN_BUILD)/top && mkdir -p $(SCAN_BUILD)/top
	@cp $(SCAN_TOP_CHAINS) $(SCAN_BUILD)/top/scan_chains.txt
	@cp $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/top/vcu_tile.v
	@cp $(SCAN_TILE_CHAINS) $(SCAN_BUILD)/top/tile_scan_chains.txt
ifeq ($(SCAN_TOP_NETLIST),)
	@cp $(SCAN_TOP_DB) $(SCAN_BUILD)/top/layout.odb
	@cd $(SCAN_BUILD)/top && sha256sum layout.odb > source.txt
	@echo "netlist of $(SCAN_TOP_DB)"
	@LAYOUT_DB=$(SCAN_BUILD)/top/layout.odb LAYOUT_NETLIST=$(SCAN_BUILD)/top/vcu.v \
		laypnr -threads $(SCAN_THREADS) -exit tools/write_netlist.tcl > $(SCAN_BUILD)/top/write_netlist.log 2>&1 \
		|| { tail -5 $(SCAN_BUILD)/top/write_netlist.log; exit 1; }
	@rm $(SCAN_BUILD)/top/layout.odb
	@echo "vcu.v written from $(SCAN_TOP_DB)" >> $(SCAN_BUILD)/top/source.txt
else
	@cp $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/top/vcu.v
	@echo "vcu.v from $(SCAN_TOP_NETLIST)" > $(SCAN_BUILD)/top/source.txt
endif
	@cd $(SCAN_BUILD)/top && sha256sum vcu.v scan_chains.txt vcu_tile.v tile_scan_chains.txt >> source.txt
	@echo "vcu_tile.v from $(SCAN_TILE_NETLIST)" >> $(SCAN_BUILD)/top/source.txt
	@python3 scripts/scan_shift.py prepare --define SCAN_TOP --netlist $(SCAN_BUILD)/top/vcu.v \
		--chains $(SCAN_BUILD)/top/scan_chains.txt --tile-netlist $(SCAN_BUILD)/top/vcu_tile.v \
		--tile-chains $(SCAN_BUILD)/top/tile_scan_chains.txt --extra tb/models/fakeram_256x128.sv \
		--pattern-bits $(SCAN_PATTERN_BITS) --out $(SCAN_BUILD)/top
	$(call scan_simulate,vcu,$(SCAN_BUILD)/top)
