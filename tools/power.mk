FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the build whose routed tile and sign-off runs are read, such as a release build
TILE_POWER_FROM ?= build
TILE_POWER_BUILD ?= build/tile_power
TILE_POWER_THREADS ?= 4
TILE_POWER_JOBS ?= 4
TILE_POWER_TIMEOUT ?= 900
TILE_POWER_MIN_ANNOTATED ?= 0.95
TILE_POWER_PERIOD_NS ?= 0.709

TILE_POWER_NETLIST ?= $(TILE_POWER_FROM)/vcu_tile/final.v
TILE_POWER_DEF ?= $(TILE_POWER_FROM)/vcu_tile/final.def
TILE_POWER_TILE_SIGNOFF ?= $(TILE_POWER_FROM)/signoff_tile_full
TILE_POWER_TOP_SIGNOFF ?= $(TILE_POWER_FROM)/signoff_top_full
TILE_POWER_SPEF ?= $(TILE_POWER_TILE_SIGNOFF)/parasitics/TT.spef

TILE_POWER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_POWER_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(TILE_POWER_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(TILE_POWER_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(TILE_POWER_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(TILE_POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(TILE_POWER_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
TILE_POWER_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

TILE_POWER_INSTANCES := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))

.PHONY: tile-workload-power

tile-workload-power:
	@rm -rf $(TILE_POWER_BUILD) && mkdir -p $(TILE_POWER_BUILD)/sim
	@date +%s > $(TILE_POWER_BUILD)/start.txt
	@sha256sum $(TILE_POWER_NETLIST) $(TILE_POWER_DEF) $(TILE_POWER_SPEF) $(TILE_POWER_TILE_SIGNOFF)/report.json \
		$(TILE_POWER_TOP_SIGNOFF)/report.json > $(TILE_POWER_BUILD)/source.txt
	@git rev-parse HEAD >> $(TILE_POWER_BUILD)/source.txt
	python3 scripts/tile_activity.py prepare --netlist $(TILE_POWER_NETLIST) \
		--kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(TILE_POWER_BUILD)/sim

	@echo "workload simulation with the routed tile netlist"
	@status=0; \
	timeout $(TILE_POWER_TIMEOUT) poppy sim -f $(TILE_POWER_BUILD)/sim/files.f --top vcu_tb --seed 1 -nospecify \
		--timescale 1ns/1ps --threads $(TILE_POWER_THREADS) --build-threads $(TILE_POWER_THREADS) \
		--activity $(TILE_POWER_BUILD)/sim/workload.saif --activity-scope vcu_tb.dut \
		+test=workload +period_ns=$(TILE_POWER_PERIOD_NS) > $(TILE_POWER_BUILD)/sim/sim.log 2>&1 || status=$$?; \
	last=$$(grep -v -E '^- |^\[[0-9]+\] %Error|^%Error: .*Verilog \$$stop|^Aborting' $(TILE_POWER_BUILD)/sim/sim.log | tail -n 1); \
	grep -E '^vcu_tb:|records' $(TILE_POWER_BUILD)/sim/sim.log; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
		echo "simulation failed (exit $$status, see $(TILE_POWER_BUILD)/sim/sim.log)"; exit 1; fi

	python3 scripts/tile_activity.py split --saif $(TILE_POWER_BUILD)/sim/workload.saif --def $(TILE_POWER_DEF) \
		--top-report $(TILE_POWER_TOP_SIGNOFF)/report.json --period-ns $(TILE_POWER_PERIOD_NS) --out $(TILE_POWER_BUILD)

	@echo "power of $(words $(TILE_POWER_INSTANCES)) tile instances, $(TILE_POWER_JOBS) at a time"
	@printf '%s\n' $(TILE_POWER_INSTANCES) | \
		TILE_POWER_LIBS="$(TILE_POWER_LIBS)" TILE_POWER_LEFS="$(TILE_POWER_LEFS)" TILE_POWER_DEF=$(TILE_POWER_DEF) \
		TILE_POWER_SPEF=$(TILE_POWER_SPEF) TILE_POWER_MIN_ANNOTATED=$(TILE_POWER_MIN_ANNOTATED) \
		xargs -P $(TILE_POWER_JOBS) -I {} sh -c 'TILE_POWER_SAIF=$(TILE_POWER_BUILD)/{}.saif \
			TILE_POWER_SCOPE=vcu_tb/dut/{} TILE_POWER_RESULT=$(TILE_POWER_BUILD)/{}.txt \
			timeout $(TILE_POWER_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/tile_workload_power.tcl \
			> $(TILE_POWER_BUILD)/{}.log 2>&1; status=$$?; grep -h "pins annotated\|^Error" $(TILE_POWER_BUILD)/{}.log; \
			exit $$status'

	python3 scripts/tile_activity.py report --results $(TILE_POWER_BUILD) --nets $(TILE_POWER_BUILD)/nets.tsv \
		--tile-report $(TILE_POWER_TILE_SIGNOFF)/report.json --top-report $(TILE_POWER_TOP_SIGNOFF)/report.json \
		--min-annotated $(TILE_POWER_MIN_ANNOTATED) --out $(TILE_POWER_BUILD)/tile_workload_power.rpt
	@echo "$$(( $$(date +%s) - $$(cat $(TILE_POWER_BUILD)/start.txt) )) s in all" | tee $(TILE_POWER_BUILD)/run_time.txt
