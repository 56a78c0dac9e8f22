# Metal-only change of a routed revision, for inclusion by the Makefile or on its own with
#   make -f eco/fix.mk metal-fix FIX_BASE=DIR [FIX_CHANGES=FILE] [FIX_BUILD=DIR]
# FIX_BASE holds the base revision's 8_finish.* and 5_place_chains.txt.
ifndef FIX_MK
FIX_MK := 1
ifndef BUILD
include Makefile
endif

ifeq ($(origin FIX_BUILD),undefined)
FIX_BUILD := $(BUILD)
endif
FIX_CHAINS ?= $(FIX_BASE)/5_place_chains.txt

ifneq ($(filter metal-fix,$(MAKECMDGOALS)),)
ifeq ($(FIX_BASE),)
$(error metal-fix needs FIX_BASE, the folder of the base revision's routed layout)
endif
endif

.PHONY: metal-fix
metal-fix: $(FIX_BUILD)/9_fix.odb

# The change list is written from the base revision's routed netlist unless FIX_CHANGES names one. Either
# way it is an input of the stage by content.
ifdef FIX_CHANGES
FIX_LIST := $(FIX_CHANGES)
FIX_LIST_INPUTS := $(FIX_CHANGES)
else
FIX_LIST := $(FIX_BUILD)/9_fix_changes.tsv
FIX_LIST_INPUTS := $(FIX_BASE)/8_finish.v $(FIX_BASE)/8_finish.def eco/change_list.py eco/check_change.py
endif

INPUTS_9_fix = $(FIX_BASE)/8_finish.odb $(FIX_CHAINS) $(FIX_LIST_INPUTS) $(LAYOUT) tools/fix_stage.tcl eco/metal_fix.tcl \
	flow/merge_gds.py
$(FIX_BUILD)/9_fix.inputs: FORCE $(INPUTS_9_fix)
	@mkdir -p $(FIX_BUILD)/logs
	@$(STAMP) $@ $(INPUTS_9_fix) -- "PLATFORM_DIR=$(PLATFORM_DIR)" "LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)"

# Six threads, whatever the caller gives
$(FIX_BUILD)/9_fix.odb: BUILD = $(FIX_BUILD)
$(FIX_BUILD)/9_fix.odb: override THREADS = 6
$(FIX_BUILD)/9_fix.odb: STAGE_ENTRY = tools/fix_stage.tcl
$(FIX_BUILD)/9_fix.odb: $(FIX_BUILD)/9_fix.inputs
	$(if $(FIX_CHANGES),,python3 eco/change_list.py --netlist $(FIX_BASE)/8_finish.v --def $(FIX_BASE)/8_finish.def \
		--chains $(FIX_CHAINS) --out $(FIX_LIST) > $(FIX_BUILD)/logs/9_fix_changes.log 2>&1 \
		|| (tail -20 $(FIX_BUILD)/logs/9_fix_changes.log; exit 1))
	$(call pnr,9_fix,eco/metal_fix.tcl,FIX_BASE=$(FIX_BASE) FIX_CHAINS=$(FIX_CHAINS) FIX_CHANGES=$(FIX_LIST))
	$(PYTHON_EXE) flow/merge_gds.py $(FIX_BUILD)/9_fix.def $(FIX_BUILD)/9_fix.gds

# Mask layers that differ between a base GDS and its metal fix; only metal and via layers may change
.PHONY: masks-check
masks-check:
	$(PYTHON_EXE) eco/compare_masks.py $(MASKS_BASE) $(MASKS_FIX) --threads 4 $(if $(MASKS_REPORT),--report $(MASKS_REPORT))

# Scan and floorplan checks of a final layout, each seen failing on a spoiled copy of it: an unused spare
# flop put into a chain, and one whose data input left its hold inverter
FIX_SPOILED = $(BUILD)/spoiled
FIX_SCAN_CHECK = python3 -B tests/scan/scan_check.py --models $(CELL_MODELS) --macros $(MACRO_MODELS) \
	--simulator $(SIMULATE) --changes $(CHANGE_LIST)
FIX_FLOORPLAN_CHECK = python3 -B flow/check_floorplan.py --scan-def $(or $(FIX_BASE),$(BUILD))/4_scan.def \
	--plan $(or $(FIX_BASE),$(BUILD))/2_floorplan_plan.json --settings flow/settings.tcl \
	--utilization $(CHECK_UTILIZATION) --changes $(CHANGE_LIST)

.PHONY: fix-selftest
fix-selftest: $(BUILD)/$(FINAL).def $(BUILD)/$(FINAL).v $(CHAINS_FILE) $(CHANGE_LIST)
	python3 -B eco/spoil_fix.py --def $(BUILD)/$(FINAL).def --netlist $(BUILD)/$(FINAL).v --chains $(CHAINS_FILE) \
		--changes $(CHANGE_LIST) --out $(FIX_SPOILED)
	$(call expect_failure,unused spare flop in a chain,$(FIX_SCAN_CHECK) --netlist $(FIX_SPOILED)/chained.v \
		--chains $(FIX_SPOILED)/chained_chains.txt --out $(FIX_SPOILED)/scan,spare flops in a chain)
	$(call expect_failure,unused spare flop in a chain,$(FIX_FLOORPLAN_CHECK) --def $(FIX_SPOILED)/chained.def \
		--report $(FIX_SPOILED)/chained_check.txt,FAIL chain [0-9]*: .* with 0 scan inputs)
	$(call expect_failure,unused spare flop off its hold inverter,$(FIX_FLOORPLAN_CHECK) --def $(FIX_SPOILED)/unheld.def \
		--report $(FIX_SPOILED)/unheld_check.txt,does not hold its value through)
	@echo "SELFTEST PASS the scan and floorplan checks failed on an unused spare flop in a chain and off its hold loop"
endif
