FLOW_HOME ?= /opt/orfs/flow
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.709
BENCH_JOBS ?= 8
BENCH_POPPY_THREADS ?= 4
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d$(2)))' designs/$(1).json)

VCU_RTL := $(call design_list,vcu,["files"])
VCU_TB := $(call design_list,vcu,["bench"]["files"])
VCU_TILE_RTL := $(call design_list,vcu_tile,["files"])
VCU_TILE_TB := $(call design_list,vcu_tile,["bench"]["files"])

# a run is its plusargs joined by commas, the way the sign-off names it
VCU_RUNS ?= test=workload test=backpressure test=core_reset test=apb_reset test=apb_core_reset test=enables \
	test=errors test=rays_early test=burst test=vertex_depth test=port_rate
VCU_TILE_RUNS ?= test=edges test=survive test=groups test=random,seed=1 test=random,seed=2 test=credit \
	test=reset test=throughput

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS)

.PHONY: bench bench-poppy bench-vcu bench-vcu_tile bench-poppy-vcu bench-poppy-vcu_tile

bench: bench-vcu_tile bench-vcu

bench-poppy: bench-poppy-vcu_tile bench-poppy-vcu

$(BENCH_BUILD)/vcu/vcu_tb: $(VCU_RTL) $(VCU_TB) $(BENCH_CELLS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top vcu_tb -Mdir $(@D)/obj -o ../vcu_tb $^ > $(@D)/build.log 2>&1 \
		|| (grep -E '%Error' $(@D)/build.log; exit 1)

$(BENCH_BUILD)/vcu_tile/vcu_tile_tb: $(VCU_TILE_RTL) $(VCU_TILE_TB) $(BENCH_CELLS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top vcu_tile_tb -Mdir $(@D)/obj -o ../vcu_tile_tb $^ > $(@D)/build.log 2>&1 \
		|| (grep -E '%Error' $(@D)/build.log; exit 1)

$(BENCH_BUILD)/%/files.f: designs/%.json
	@mkdir -p $(@D)
	@printf '%s\n' $(if $(filter vcu,$*),$(VCU_RTL) $(VCU_TB),$(VCU_TILE_RTL) $(VCU_TILE_TB)) $(BENCH_CELLS) > $@

# Each run's log is kept, the time of each run is printed, and a run passes when the last line it printed
# before the simulator's own closing lines is BENCH PASS.
define bench_runs
	@failed=0; total=0; \
	for run in $(2); do \
		log=$(BENCH_BUILD)/$(1)/$(3)$$run.log; \
		start=$$(date +%s.%N); \
		$(4) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
		total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { print a + b }'); \
		last=$$(grep -v -E '^- |^\[[0-9]+\] %Error|^%Error: .*Verilog \$$stop|^Aborting' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-12s %-26s pass %6.2f s\n' $(1) $$run $$seconds; \
		else \
			printf '%-12s %-26s FAIL %6.2f s  (%s)\n' $(1) $$run $$seconds $$log; failed=1; \
		fi; \
	done; \
	printf '%-12s %-26s      %6.2f s\n' $(1) total $$total; \
	exit $$failed
endef

bench-vcu: $(BENCH_BUILD)/vcu/vcu_tb
	$(call bench_runs,vcu,$(or $(BENCH_RUNS),$(VCU_RUNS)),,$<)

bench-vcu_tile: $(BENCH_BUILD)/vcu_tile/vcu_tile_tb
	$(call bench_runs,vcu_tile,$(or $(BENCH_RUNS),$(VCU_TILE_RUNS)),,$<)

bench-poppy-vcu: $(BENCH_BUILD)/vcu/files.f
	$(call bench_runs,vcu,$(or $(BENCH_RUNS),$(VCU_RUNS)),poppy_,poppy sim -f $< --top vcu_tb --seed 1 \
		--threads $(BENCH_POPPY_THREADS) --build-threads $(BENCH_POPPY_THREADS))

bench-poppy-vcu_tile: $(BENCH_BUILD)/vcu_tile/files.f
	$(call bench_runs,vcu_tile,$(or $(BENCH_RUNS),$(VCU_TILE_RUNS)),poppy_,poppy sim -f $< --top vcu_tile_tb \
		--seed 1 --threads $(BENCH_POPPY_THREADS) --build-threads $(BENCH_POPPY_THREADS))
