# Trial top: the hand-off views of A1 and B1 in a top, built in each revision's tree and signed off there

TRIAL_REVISION ?= a1
TOP_BUILD := build/trialtop
TOP_VIEWS := views/revision_$(TRIAL_REVISION)

.PHONY: trial-top trial-top-layout trial-top-synth trial-top-floorplan trial-top-grid trial-top-route

include tools/trialtop.mk
include flow/trialtop/timing.mk

$(TOP_BUILD)/%.inputs: FORCE $$(TOP_INPUTS_$$*)
	@mkdir -p $(TOP_BUILD)
	@$(STAMP) $@ $(TOP_INPUTS_$*) -- "TRIAL_REVISION=$(TRIAL_REVISION)" "PLATFORM_DIR=$(PLATFORM_DIR)" \
		"LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)"

TOP_LAYOUT := flow/trialtop/settings.tcl tools/trialtop_stage.tcl \
	$(TOP_VIEWS)/upmixer.lef $(TOP_VIEWS)/upmixer_slow.lib $(TOP_VIEWS)/upmixer_fast.lib
TOP_INPUTS_1_synth = rtl/trialtop.sv tools/trialtop_synth.tcl $(TOP_VIEWS)/upmixer.lef $(TOP_VIEWS)/upmixer_slow.lib
TOP_INPUTS_2_floorplan = $(TOP_BUILD)/1_synth.v $(TOP_LAYOUT) flow/trialtop/floorplan.py flow/trialtop/floorplan.tcl
TOP_INPUTS_3_grid = $(TOP_BUILD)/2_floorplan.odb $(TOP_LAYOUT) flow/trialtop/grid.tcl
TOP_INPUTS_4_route = $(TOP_BUILD)/3_grid.odb $(TOP_LAYOUT) flow/trialtop/route.tcl
TOP_INPUTS_5_finish = $(TOP_BUILD)/4_route.odb $(TOP_LAYOUT) flow/trialtop/finish.tcl flow/trialtop/merge_gds.py \
	build/flow/rev$(TRIAL_REVISION)/9_fix.gds

# Stages run through the top's own entry and write into the top's folder.
$(TOP_BUILD)/%.odb: BUILD = $(TOP_BUILD)
$(TOP_BUILD)/%.odb: STAGE_ENTRY = $(TOP_STAGE_ENTRY)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.inputs
	python3 flow/trialtop/floorplan.py --lef $(TOP_VIEWS)/upmixer.lef --out $(TOP_BUILD)/2_floorplan_plan
	$(call top_pnr,2_floorplan,flow/trialtop/floorplan.tcl)

$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/3_grid.inputs
	$(call top_pnr,3_grid,flow/trialtop/grid.tcl)

$(TOP_BUILD)/4_route.odb: $(TOP_BUILD)/4_route.inputs
	$(call top_pnr,4_route,flow/trialtop/route.tcl)

$(TOP_BUILD)/5_finish.odb: $(TOP_BUILD)/5_finish.inputs
	$(call top_pnr,5_finish,flow/trialtop/finish.tcl)
	BLOCK_GDS=build/flow/rev$(TRIAL_REVISION)/9_fix.gds BLOCK_LEF=$(TOP_VIEWS)/upmixer.lef \
		$(PYTHON_EXE) flow/trialtop/merge_gds.py $(TOP_BUILD)/5_finish.def $(TOP_BUILD)/5_finish.gds

trial-top-synth: $(TOP_BUILD)/1_synth.v
trial-top-floorplan: $(TOP_BUILD)/2_floorplan.odb
trial-top-grid: $(TOP_BUILD)/3_grid.odb
trial-top-route: $(TOP_BUILD)/4_route.odb
trial-top-layout: $(TOP_BUILD)/5_finish.odb

# Own checks on the routed top: every block pin reached on its layer, the feedthrough's tracks and the V9
# vias, and the top's drop. The self-test runs each once on a spoiled input.
trial-top-checks: $(TOP_BUILD)/5_finish.odb
	python3 flow/trialtop/pin_access.py --lef $(TOP_VIEWS)/upmixer.lef --def $(TOP_BUILD)/5_finish.def \
		--label "trial top $(TRIAL_REVISION)" | tee $(TOP_BUILD)/pin_access.txt
	python3 flow/trialtop/tracks.py --plan $(TOP_BUILD)/2_floorplan_plan.json --def $(TOP_BUILD)/5_finish.def \
		--label "trial top $(TRIAL_REVISION)" | tee $(TOP_BUILD)/tracks.txt
	$(TOP_DROP) --label "trial top $(TRIAL_REVISION)" | tee $(TOP_BUILD)/top_drop.txt

# The top's share of the drop, with the block's current at its V9 crossings as its own sign-off run drew it.
# It stands in for sign-off's drop at this level, which draws the block's whole current at one node.
BLOCK_RUN := ../../signoff/upmixer-$(TRIAL_REVISION)
TOP_DROP = python3 flow/trialtop/top_drop.py --def $(TOP_BUILD)/5_finish.def --lef $(TOP_VIEWS)/upmixer.lef \
	--config signoff/trialtop.toml --block-power $(BLOCK_RUN)/power/instances.tsv \
	--block-def build/flow/rev$(TRIAL_REVISION)/9_fix.def --block-limits signoff/upmixer.limits.toml

SPOILED_TOP := $(TOP_BUILD)/spoiled
trial-top-selftest: $(TOP_BUILD)/5_finish.odb
	@mkdir -p $(SPOILED_TOP)
	python3 flow/trialtop/spoil_def.py shift $(TOP_BUILD)/5_finish.def $(SPOILED_TOP)/shifted.def
	$(call expect_failure,block moved 24 nm off the track grid,python3 flow/trialtop/pin_access.py \
		--lef $(TOP_VIEWS)/upmixer.lef --def $(SPOILED_TOP)/shifted.def --label shifted,off the track grid)
	python3 flow/trialtop/spoil_def.py cut $(TOP_BUILD)/5_finish.def $(SPOILED_TOP)/cut.def port_buffer_clk_net
	$(call expect_failure,wiring to the clock pin cut,python3 flow/trialtop/pin_access.py \
		--lef $(TOP_VIEWS)/upmixer.lef --def $(SPOILED_TOP)/cut.def --label cut,unreached clk)
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
		[entry.update(track=round(entry["track"] + 0.08, 4)) for entry in plan["feedthrough"] if entry["beside"] == "VDD"]; \
		json.dump(plan, open(sys.argv[2], "w"))' $(TOP_BUILD)/2_floorplan_plan.json $(SPOILED_TOP)/plan.json
	$(call expect_failure,planned track beside VDD one track off,python3 flow/trialtop/tracks.py \
		--plan $(SPOILED_TOP)/plan.json --def $(TOP_BUILD)/5_finish.def --label spoiled,not on its planned first track)
	$(call expect_failure,Pad straps fed at the outline's edges alone,$(TOP_DROP) --edges-only --label "edges only",(at most 1.5))
	@echo "SELFTEST PASS the pin-access, track and drop checks failed on every spoiled input"

# Picture of the routed top's supply from its merged GDS: the Pad straps hatched over the block's M9 straps,
# the V9 arrays between them, and the top's own M4 and M5 wiring to the block's pins
trial-top-picture: $(TOP_BUILD)/5_finish.odb
	$(PYTHON_EXE) flow/trialtop/picture_supply.py --gds $(TOP_BUILD)/5_finish.gds --block upmixer \
		--out $(TOP_BUILD)/trialtop_plain.png
	magick $(TOP_BUILD)/trialtop_plain.png -font DejaVu-Sans -background black -fill white -pointsize 16 -gravity south \
		-splice 0x28 -annotate +0+5 "Trial top $(call uppercase,$(TRIAL_REVISION)): Pad straps (magenta, hatched), V9 arrays (yellow), M9 (grey), top M4 and M5 (cyan, green), block outline (white)" \
		-colors 64 PNG8:$(TOP_BUILD)/trialtop.png

# Both trial tops from the repository root (flow/trial_top.py): each revision's tree, its top's layout, own
# checks, self-tests and picture, the top's whole sign-off run (which needs the block's own passing run under
# build/signoff, from make signoff), then flat timing against the views and the buffer table with their
# self-tests. A top's sign-off passes this step as SIGNOFF PASS, or as SIGNOFF OPEN with nothing open but
# rows of signoff/pending whose reason is 'tool:'. Steps start as the memory rule of make signoff admits them.
# TRIAL_REVISIONS=b1 builds that trial top alone, without the port comparison's self-test on A1's view, and
# the verdict is then partial.
TRIAL_JOBS ?= 4

.PHONY: trial-top trial-top-checks trial-top-selftest trial-top-picture
trial-top:
	python3 flow/trial_top.py --jobs $(TRIAL_JOBS) --threads $(THREADS) $(if $(TRIAL_REVISIONS),--revisions $(TRIAL_REVISIONS))
