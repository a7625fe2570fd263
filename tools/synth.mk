FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB)/fakeram_256x128.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/vcu_tile.json)
TOP_RTL := $(call design_files,designs/vcu.json)

# netlist that the equivalence check proves: the synthesized one, or that of the layout
# database named by TILE_LAYOUT_DB or TOP_LAYOUT_DB
ifneq ($(TILE_LAYOUT_DB),)
TILE_EQ_NETLIST := build/vcu_tile/eq/layout/vcu_tile.v
else
TILE_EQ_NETLIST := build/vcu_tile/synth/vcu_tile.v
endif
ifneq ($(TOP_LAYOUT_DB),)
TOP_EQ_NETLIST := build/vcu/eq/layout/vcu.v
else
TOP_EQ_NETLIST := build/vcu/synth/vcu.v
endif

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage follows the
# content of its inputs and not their dates
define stamp
@mkdir -p $(@D)
@{ $(1); sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE lint-rtl synth-tile synth-top eq-tile eq-top
FORCE:

# lint
lint-rtl:
	@mkdir -p build/lint
	@echo "lint of vcu_tile and vcu"
	@gatesyn lint --rules chip --portable --top vcu_tile --ours tools/lint_cells.sv --empty-blackboxes $(TILE_RTL) > build/lint/vcu_tile.log 2>&1
	@gatesyn lint --rules chip --portable --top vcu --ours tools/lint_cells.sv --empty-blackboxes $(TOP_RTL) > build/lint/vcu.log 2>&1
	@if grep -h -E "^(Warning|ERROR)" build/lint/vcu_tile.log build/lint/vcu.log; then exit 1; fi

# synthesis
build/vcu_tile/synth/inputs.sha: FORCE
	$(call stamp,gatesyn --version,tools/synth.tcl tools/cell_summary.py constraints/vcu_tile_func.sdc designs/vcu_tile.json $(TILE_RTL) $(SS_LIBS))

build/vcu/synth/inputs.sha: FORCE
	$(call stamp,gatesyn --version,tools/synth.tcl tools/cell_summary.py constraints/vcu_func.sdc designs/vcu.json $(TOP_RTL) $(SS_LIBS))

build/vcu_tile/synth/vcu_tile.v: build/vcu_tile/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/run.json
	@echo "synthesis of vcu_tile"
	@gatesyn --run-record $(@D)/run.json tools/synth.tcl vcu_tile constraints/vcu_tile_func.sdc $(@D) $(TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 tools/cell_summary.py vcu_tile $(@D)/cells.txt $(@D)/results.txt $(@D)/synth.log > $(@D)/summary.txt
	@cat $(@D)/summary.txt

build/vcu/synth/vcu.v: build/vcu/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/run.json
	@echo "synthesis of vcu"
	@gatesyn --run-record $(@D)/run.json tools/synth.tcl vcu constraints/vcu_func.sdc $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 tools/cell_summary.py vcu $(@D)/cells.txt $(@D)/results.txt $(@D)/synth.log > $(@D)/summary.txt
	@cat $(@D)/summary.txt

synth-tile: build/vcu_tile/synth/vcu_tile.v
synth-top: build/vcu/synth/vcu.v

# equivalence
# the checker refuses inputs behind a symbolic link or in its own folder, so it runs in the
# real folder with its inputs in in/, and the scan outputs that the layout stitches are
# left out of both sides
build/vcu_tile/eq/layout/vcu_tile.v: $(TILE_LAYOUT_DB) tools/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $<"
	@LAYOUT_DB=$< LAYOUT_NETLIST=$@ laypnr -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

build/vcu/eq/layout/vcu.v: $(TOP_LAYOUT_DB) tools/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $<"
	@LAYOUT_DB=$< LAYOUT_NETLIST=$@ laypnr -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

build/vcu_tile/eq/inputs.sha: $(TILE_EQ_NETLIST) build/vcu_tile/synth/vcu_tile.v FORCE
	$(call stamp,eqcheck --version; gatesyn --version,tools/eq_job.py tools/drop_outputs.py $(TILE_EQ_NETLIST) build/vcu_tile/synth/vcu_tile.v $(TILE_RTL))

build/vcu/eq/inputs.sha: $(TOP_EQ_NETLIST) build/vcu/synth/vcu.v FORCE
	$(call stamp,eqcheck --version; gatesyn --version,tools/eq_job.py tools/drop_outputs.py $(TOP_EQ_NETLIST) build/vcu/synth/vcu.v $(TOP_RTL))

build/vcu_tile/eq/equivalent: build/vcu_tile/eq/inputs.sha
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	@mkdir -p $(@D)/in
	@echo "equivalence of vcu_tile"
	@gatesyn ref --top vcu_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(TILE_RTL) > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	@python3 tools/drop_outputs.py vcu_tile $(TILE_EQ_NETLIST) $(@D)/in/net.v scan_out
	@cp -r build/vcu_tile/synth/stages $(@D)/in/stages
	@python3 tools/eq_job.py --top vcu_tile --clock clk --reset rst_n --findings $(@D)/in/ref.found $(SS_LIBS) > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep -o "Verdict: [A-Z-]*.*(exit 0)" $(@D)/eqcheck.out
	@touch $@

build/vcu/eq/equivalent: build/vcu/eq/inputs.sha
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	@mkdir -p $(@D)/in
	@echo "equivalence of vcu"
	@gatesyn ref --top vcu $(addprefix --lib ,$(SS_LIBS)) --blackbox vcu_tile --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(TOP_RTL) > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	@python3 tools/drop_outputs.py vcu $(TOP_EQ_NETLIST) $(@D)/in/net.v scan_out
	@cp -r build/vcu/synth/stages $(@D)/in/stages
	@python3 tools/eq_job.py --top vcu --clock clk --clock apb_clk --reset rst_n --reset apb_rst_n --findings $(@D)/in/ref.found $(SS_LIBS) > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep -o "Verdict: [A-Z-]*.*(exit 0)" $(@D)/eqcheck.out
	@touch $@

eq-tile: build/vcu_tile/eq/equivalent
eq-top: build/vcu/eq/equivalent
