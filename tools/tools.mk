# Tool commands of the flow: gatesyn, laypnr and eqcheck

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# Synthesis at the slow corner
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	@mkdir -p $(BUILD)/logs $(BUILD)/1_synth
	SDC=constraints/func.sdc $(SYNTH_TOOL) --run-record $(BUILD)/1_synth/record.json \
		tools/synth.tcl $(BUILD)/1_synth $(RTL) > $(BUILD)/logs/1_synth.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	cp $(BUILD)/1_synth/1_synth.v $@

# One layout stage: reads the previous stage's database, writes STAGE.odb and STAGE.def.
# A third argument gives the stage more environment, and STAGE_ENTRY another entry script.
# --no-guess stops a stage at a constraint that matches nothing or a setting that is guessed. Let pass:
# STA-1122, the kit's fast RVT library times XOR and XNOR cells by other arcs than the slow one,
# STA-9764, the synchronizers' first stages, which place.tcl checks itself, and
# STA-1556, raised by laypnr's own end-of-run checks, which name no corner, and
# DRT-9890, the kit's density rules for M5 and Pad, which the router does not hold; DRC judges them.
define pnr
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) STAGE=$(1) STAGE_SCRIPT=$(2) $(3) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
		--no-guess --allow STA-1122,STA-9764,STA-1556,DRT-9890 --run-record $(BUILD)/logs/$(1).record.json \
		-log $(BUILD)/logs/$(1).log $(or $(STAGE_ENTRY),tools/stage.tcl) > /dev/null \
		|| (grep -E 'ERROR|Error|^Check' $(BUILD)/logs/$(1).log | tail -20; exit 1)
endef

# Equivalence of the placed, scan-stitched netlist with the RTL, scan held off.
# eqcheck refuses paths through the build link and inputs in its own folder, hence realpath and in/.
EQUIV_DIR := $(BUILD)/equiv
equiv: $(BUILD)/5_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top upmixer -G LANES=$(LANES) $(foreach l,$(LIB_SLOW) $(MACRO_LIBS),--lib $(l)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 flow/strip_ports.py $(BUILD)/5_place.v scan_out > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/1_synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; tail -5 equiv.log; exit $$status

# LANES sizing: cell counts for one and two butterfly lanes
sizing:
	$(MAKE) synth RUN=lanes1 LANES=1
	$(MAKE) synth RUN=lanes2 LANES=2
	python3 flow/count_cells.py build/flow/lanes1/1_synth.v build/flow/lanes2/1_synth.v
