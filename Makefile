SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

# routed databases whose netlists the equivalence check proves, once the layout's rules are there
TILE_LAYOUT_DB ?= $(if $(wildcard tools/tile.mk),build/vcu_tile/12_finish.odb)
TOP_LAYOUT_DB ?= $(if $(wildcard tools/top.mk),build/vcu/layout/11_finish.odb)

include tools/synth.mk
include handoff.mk
-include tools/bench.mk tools/tile.mk tools/top.mk tools/scan.mk tools/reset_x.mk tools/flat.mk tools/handoff.mk \
	tools/handoff_check.mk tools/power.mk

TILE_PLACED_DEF := build/vcu_tile/place.def
TOP_PLACED_DEF := build/vcu/layout/6_place.def
TILE_VIEWS := $(addprefix build/vcu_tile/abstract/vcu_tile_,ss.lib tt.lib ff.lib)

.PHONY: lint synth eq place floorplan-check ci ci-design ci-flow ci-slack ci-early ci-eq ci-floorplan ci-gates

lint: lint-rtl

synth: synth-tile synth-top

eq: eq-tile eq-top

# rules from the layout includes; bench comes from the testbench include
place: tile-place top-place

floorplan-check: tile-check top-check

# continuous integration
# every sign-off run gets a folder of its own, since a run empties its folder first
ci: ci-design ci-flow ci-slack ci-early ci-eq ci-floorplan ci-gates

ci-design:
	signoff run signoff/vcu_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile
	signoff run signoff/vcu.toml --only lock,design,bench,mutants,coverage --out build/ci/top

# the flow at full size through detailed routing and extraction, at both levels
ci-flow: tile-final top-final

# negative slack, router violations and unrouted nets pass only where signoff/pending lists them
ci-slack: ci-flow
	python3 scripts/check_slack.py

ci-early: $(TILE_PLACED_DEF) $(TOP_PLACED_DEF) $(TILE_VIEWS)
	signoff run signoff/vcu_tile.toml --early $(TILE_PLACED_DEF) --out build/ci/tile-early
	signoff run signoff/vcu.toml --early $(TOP_PLACED_DEF) --out build/ci/top-early

ci-eq: eq

ci-floorplan: floorplan-check

ci-gates: gate-enable-cases gate-enable-check

# The shift constraints leave out the hold checks of the clock gates' enables, which stands only if every
# gate's test enable is scan_en through buffers and the kit's gate passes the clock with it high. The check
# proves both on the routed top that sign-off reads; its cases show it failing on each kind of bad input.
GATE_ENABLE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(vt)_TT_*.lib*))
GATE_ENABLE_CASE_LIBS = $(foreach group,INVBUF SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(group)_$(vt)_TT_*.lib*)))

.PHONY: gate-enable-check gate-enable-cases
gate-enable-check: build/vcu/layout/final.def build/vcu_tile/abstract/vcu_tile_tt.lib
	python3 scripts/check_gate_enables.py --def build/vcu/layout/final.def --sdc constraints/vcu_shift.sdc \
		--report build/vcu/reports/gate_enables.rpt $(GATE_ENABLE_LIBS) \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib build/vcu_tile/abstract/vcu_tile_tt.lib

gate-enable-cases:
	@rm -rf build/tests/gate_enables
	python3 tests/gate_enables/run_cases.py --work build/tests/gate_enables $(GATE_ENABLE_CASE_LIBS)

# pictures for the run records, from the routed tile and the placed top
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/vcu_tile/final.def LAYOUT_RESOLUTION=0.2 \
		LAYOUT_IMAGE=runs/vcu_tile_layout.png openroad -no_init -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/vcu/layout/6_place.def LAYOUT_RESOLUTION=0.25 \
		LAYOUT_MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/vcu_tile/abstract/vcu_tile.lef" \
		LAYOUT_IMAGE=runs/vcu_layout.png openroad -no_init -no_splash -exit scripts/layout_image.tcl

# every level from a clean checkout to GDS, then the sign-off command at both levels and every own check;
# it runs outside CI, and what fails is the next work
# Once both levels are built, the top's sign-off run, which takes longest, goes beside the tile's and the own
# checks, which run one after the other. Only the second line runs make again, so that no two makes check the
# same build files at once. Each step leaves its log and a PASS or FAIL line in build/signoff_logs.
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?= --record
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_CHECKS := scan-check reset-check floorplan-check vt-check flat-timing-check gate-enable-check
SIGNOFF_STEPS := top-signoff tile-signoff $(SIGNOFF_CHECKS)

# $(1) is the step, $(2) its command
define signoff_step
	@echo "signoff step $(1)"
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/$(1).status
endef

.PHONY: signoff signoff-top signoff-rest
signoff:
	$(MAKE) tile-final tile-abstract top-final
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j 2 signoff-top signoff-rest
	@cat $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(SIGNOFF_STEPS))) > $(SIGNOFF_LOGS)/summary.txt
	@grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/tile-signoff.log $(SIGNOFF_LOGS)/top-signoff.log >> $(SIGNOFF_LOGS)/summary.txt
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q "^FAIL" $(SIGNOFF_LOGS)/summary.txt
	@test $$(grep -c "^SIGNOFF PASS" $(SIGNOFF_LOGS)/summary.txt) -eq 2

signoff-top:
	$(call signoff_step,top-signoff,signoff run signoff/vcu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_top_full)

signoff-rest:
	$(call signoff_step,tile-signoff,signoff run signoff/vcu_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_tile_full)
	$(call signoff_step,scan-check,$(MAKE) scan-check)
	$(call signoff_step,reset-check,$(MAKE) reset-check)
	$(call signoff_step,floorplan-check,$(MAKE) floorplan-check)
	$(call signoff_step,vt-check,$(MAKE) vt-check)
	$(call signoff_step,flat-timing-check,$(MAKE) flat-timing-check)
	$(call signoff_step,gate-enable-check,$(MAKE) gate-enable-check)

# own cells of each routed level by class, with sign-off's power per instance where its run is there
# OpenROAD reads the DEF, since the router writes its database in a newer schema than OpenROAD takes.
CELL_CLASS_SESSION := openroad -threads 1 -no_init -no_splash -exit
TOP_POWER_TABLE := $(wildcard build/signoff_top_full/power/instances.tsv)
TILE_POWER_TABLE := $(wildcard build/signoff_tile_full/power/instances.tsv)

.PHONY: cell-classes
cell-classes: build/vcu/reports/cell_classes.txt build/vcu_tile/reports/cell_classes.txt

build/vcu/reports/cell_classes.txt: scripts/cell_classes.tcl build/vcu/layout/final.def build/vcu_tile/abstract/vcu_tile.lef \
		$(TOP_POWER_TABLE)
	@mkdir -p $(@D) && rm -f $@ $(@:.txt=.csv)
	FLOW_HOME=$(FLOW_HOME) CELL_CLASSES_LAYOUT=build/vcu/layout/final.def CELL_CLASSES_POWER=$(TOP_POWER_TABLE) \
		CELL_CLASSES_MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/vcu_tile/abstract/vcu_tile.lef" \
		CELL_CLASSES_REPORT=$@ CELL_CLASSES_CSV=$(@:.txt=.csv) \
		$(CELL_CLASS_SESSION) scripts/cell_classes.tcl > $(@D)/cell_classes.log 2>&1 || (tail -5 $(@D)/cell_classes.log; exit 1)

build/vcu_tile/reports/cell_classes.txt: scripts/cell_classes.tcl build/vcu_tile/final.def $(TILE_POWER_TABLE)
	@mkdir -p $(@D) && rm -f $@ $(@:.txt=.csv)
	FLOW_HOME=$(FLOW_HOME) CELL_CLASSES_LAYOUT=build/vcu_tile/final.def CELL_CLASSES_POWER=$(TILE_POWER_TABLE) \
		CELL_CLASSES_REPORT=$@ CELL_CLASSES_CSV=$(@:.txt=.csv) \
		$(CELL_CLASS_SESSION) scripts/cell_classes.tcl > $(@D)/cell_classes.log 2>&1 || (tail -5 $(@D)/cell_classes.log; exit 1)

# hold delay cells of the routed top by where their chains end, for the run records
.PHONY: hold-chains
hold-chains: build/vcu/layout/final.def
	python3 scripts/hold_chains.py --def build/vcu/layout/final.def --report build/vcu/reports/hold_chains.txt \
		$(GATE_ENABLE_LIBS)

# threshold-voltage mix of each routed level
.PHONY: vt-check
vt-check: build/vcu_tile/final.def build/vcu/layout/final.def
	python3 scripts/check_vt_mix.py vcu_tile --def build/vcu_tile/final.def --report build/vcu_tile/reports/vt_mix.rpt
	python3 scripts/check_vt_mix.py vcu --def build/vcu/layout/final.def --report build/vcu/reports/vt_mix.rpt
