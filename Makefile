# upmixer implementation flow

RUN ?= main
LANES ?= 2
THREADS ?= 8
BUILD := build/flow/$(RUN)

# ASAP7 views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
VTS := R L SL
lib_files = $(foreach vt,$(VTS),$(NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS := fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32

export LIB_SLOW := $(call lib_files,SS)
export LIB_FAST := $(call lib_files,FF)
export LIB_TYPICAL := $(call lib_files,TT)
export MACRO_LIBS := $(foreach m,$(MACROS),$(NLDM)/$(m).lib)
# The layout reads the macros' one view at both corners, the second time from a renamed run-time copy.
VIEWS := build/flow/views
export MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(VIEWS)/$(m)_fast.lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export PLATFORM_DIR LANES THREADS

# Flops without a scan twin, latches, and the kit's crowded sizes. Synthesis also leaves scan flops
# and clock gates to the scan swap and the RTL's own gates.
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
export SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF* ICG*

# The RTL without the macros' simulation models, which synthesis takes from Liberty
RTL := $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
STAMP := python3 flow/stamp.py

.PHONY: all synth floorplan grid scan place cts route finish eco views early check picture test sizing equiv signoff memory-selftest tags clean FORCE
all: finish

include tools/tools.mk
include tests/checks.mk
include flow/views.mk
include flow/report.mk
-include eco/revb.mk
-include eco/fix_tree.mk

$(VIEWS)/%_fast.lib: $(NLDM)/%.lib
	@mkdir -p $(VIEWS)
	sed 's/^library *( *$*/library ($*_fast/' $< > $@

# Stage inputs by content
.SECONDEXPANSION:
$(BUILD)/%.inputs: FORCE $$(INPUTS_$$*)
	@mkdir -p $(BUILD)
	@$(STAMP) $@ $(INPUTS_$*) -- "LANES=$(LANES)" "PLATFORM_DIR=$(PLATFORM_DIR)" \
		"SYNTH_DONT_USE=$(SYNTH_DONT_USE)" "LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)"

LAYOUT := flow/settings.tcl constraints/func.sdc tools/stage.tcl $(MACRO_LIBS_FAST)
INPUTS_1_synth = design.json $(RTL) constraints/func.sdc tools/synth.tcl
INPUTS_2_floorplan = $(BUILD)/1_synth.v $(LAYOUT) flow/floorplan.py flow/pins.py flow/floorplan.tcl flow/spares.tcl
INPUTS_3_grid = $(BUILD)/2_floorplan.odb $(LAYOUT) flow/grid.tcl
INPUTS_4_scan = $(BUILD)/3_grid.odb $(LAYOUT) flow/scan_swap.tcl
INPUTS_5_place = $(BUILD)/4_scan.odb $(LAYOUT) flow/place.tcl flow/scan_stitch.tcl
INPUTS_6_cts = $(BUILD)/5_place.odb $(LAYOUT) flow/cts.tcl
INPUTS_7_route = $(BUILD)/6_cts.odb $(LAYOUT) flow/route.tcl
INPUTS_8_finish = $(BUILD)/7_route.odb $(LAYOUT) flow/finish.tcl flow/merge_gds.py
INPUTS_9_eco = $(BUILD)/8_finish.odb $(LAYOUT) flow/eco.tcl flow/merge_gds.py

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/3_grid.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
finish: $(BUILD)/8_finish.odb
eco: $(BUILD)/9_eco.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	python3 flow/floorplan.py --netlist $(BUILD)/1_synth.v --out $(BUILD)/2_floorplan_plan
	python3 flow/pins.py --netlist $(BUILD)/1_synth.v --plan $(BUILD)/2_floorplan_plan.json --out $(BUILD)/2_floorplan_pins.tcl
	$(call pnr,2_floorplan,flow/floorplan.tcl)

$(BUILD)/3_grid.odb: $(BUILD)/3_grid.inputs
	$(call pnr,3_grid,flow/grid.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.inputs
	$(call pnr,4_scan,flow/scan_swap.tcl)

$(BUILD)/5_place.odb: $(BUILD)/5_place.inputs
	$(call pnr,5_place,flow/place.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.inputs
	$(call pnr,6_cts,flow/cts.tcl)

$(BUILD)/7_route.odb: $(BUILD)/7_route.inputs
	$(call pnr,7_route,flow/route.tcl)

$(BUILD)/8_finish.odb: $(BUILD)/8_finish.inputs
	$(call pnr,8_finish,flow/finish.tcl)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/8_finish.def $(BUILD)/8_finish.gds

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.inputs
	$(call pnr,9_eco,flow/eco.tcl)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/9_eco.def $(BUILD)/9_eco.gds

# Checks on the placed design
# Revision A starts at 49% of the scan netlist. Revision B, in the same outline, lands near 53%.
CHECK_UTILIZATION ?= 0.48 0.50
check: $(BUILD)/5_place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/5_place.def --scan-def $(BUILD)/4_scan.def \
		--plan $(BUILD)/2_floorplan_plan.json --settings flow/settings.tcl --report $(BUILD)/5_place_check.txt \
		--utilization $(CHECK_UTILIZATION)

early: $(BUILD)/5_place.odb
	signoff run signoff/upmixer.toml --early $(BUILD)/5_place.def --out $(BUILD)/early

# Pictures: the placed floorplan with macro and channel names for the README, and the routed layout
PICTURE_SETTINGS = PICTURE_MARGIN=4 PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen
picture: $(BUILD)/8_finish.odb
	@mkdir -p $(BUILD)/logs
	$(PICTURE_SETTINGS) PICTURE_DEF=$(BUILD)/5_place.def PICTURE=$(BUILD)/floorplan_plain.png \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 flow/picture_labels.py --plan $(BUILD)/2_floorplan_plan.json --margin 4 \
		--picture $(BUILD)/floorplan_plain.png --out doc/floorplan.png
	$(PICTURE_SETTINGS) PICTURE_DEF=$(BUILD)/8_finish.def PICTURE=$(BUILD)/layout_plain.png \
		openroad -exit -no_init -no_splash flow/picture.tcl >> $(BUILD)/logs/picture.log 2>&1
	magick $(BUILD)/layout_plain.png -colors 64 PNG8:doc/layout.png

# Revisions A and B to GDS, their metal fixes A1 and B1, the views, one whole sign-off run each and the own
# checks on each final layout. A step starts only while the measured peaks of the steps going and its own
# fit in the memory available at the start (flow/memory.py, table flow/memory_peaks.csv). Ends with a summary
# of every verdict and of each step's peak memory, and fails when one fails. SIGNOFF_REVISIONS (say b,b1)
# keeps the sign-off runs and own checks to those revisions, and the verdict is then partial.
SIGNOFF_JOBS ?= 4
signoff:
	python3 flow/signoff_block.py --threads $(THREADS) --jobs $(SIGNOFF_JOBS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
		$(if $(SIGNOFF_REVISIONS),--revisions $(SIGNOFF_REVISIONS))

# Own tests of the memory rule: on this machine now, then on copies of /proc/meminfo. At 46 GiB the block's
# runs go one at a time and the trial tops' two side by side; at 16 GiB a trial top's run is held back, and
# a figure too small for a single run, or unreadable, fails.
MEMORY_CASES := tests/cases/memory
BLOCK_RUNS := signoff-a signoff-b signoff-a1 signoff-b1
TRIAL_RUNS := signoff-trialtop-a1 signoff-trialtop-b1
memory-selftest:
	python3 flow/memory.py plan $(BLOCK_RUNS) $(TRIAL_RUNS)
	python3 flow/memory.py plan --meminfo $(MEMORY_CASES)/meminfo_46g.txt --expect 1 $(BLOCK_RUNS)
	python3 flow/memory.py plan --meminfo $(MEMORY_CASES)/meminfo_46g.txt --expect 2 $(TRIAL_RUNS)
	python3 flow/memory.py plan --meminfo $(MEMORY_CASES)/meminfo_16g.txt --expect 1 $(TRIAL_RUNS)
	$(call expect_failure,16 GiB where two trial runs are expected,python3 flow/memory.py plan \
		--meminfo $(MEMORY_CASES)/meminfo_16g.txt --expect 2 $(TRIAL_RUNS),where 2 were expected)
	$(call expect_failure,8 GiB for a block run,python3 flow/memory.py plan --meminfo $(MEMORY_CASES)/meminfo_8g.txt \
		signoff-a,over the whole budget)
	$(call expect_failure,meminfo without MemAvailable,python3 flow/memory.py plan \
		--meminfo $(MEMORY_CASES)/meminfo_cut.txt signoff-a,gives no MemAvailable)
	@echo "SELFTEST PASS the memory rule held a run back on less memory and failed on too little and on an unreadable figure"

# Model tests and unit testbenches
test:
	python3 -m pytest -q tests
	@ls tests/unit/*/run.sh > /dev/null
	@for script in tests/unit/*/run.sh; do echo "$$script"; sh $$script || exit 1; done

# Release points, recreated as annotated tags in any clone
tags:
	python3 runs/tag_releases.py runs/releases.csv

clean:
	rm -rf $(BUILD)

# The metal-fix stage of release 1.2, which reads the stage inputs defined above
-include eco/fix.mk

# Trial top of A1 and B1
include flow/trialtop.mk
