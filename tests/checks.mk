# Own checks beside sign-off: scan shift, four-state reset, SLVT share, outline and pins

include tools/sim.mk

VERIF := build/verif/$(RUN)
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS = $(foreach macro,$(MACROS),rtl/macros/$(macro).v)

# The RTL instantiates the kit's clock-gate cell, whose model sits among the sequential cells.
GATE_MODEL := $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

PINS_REFERENCE ?= build/flow/main/8_finish.def
PINS_REVISION ?= build/flow/revb/8_finish.def

.PHONY: scan-check scan-check-final xprop-rtl xprop-check xprop-check-final targets-check pins-check verif-selftest

# Scan shift
SCAN_CHECK = python3 -B tests/scan/scan_check.py --chains $(BUILD)/5_place_chains.txt \
	--models $(CELL_MODELS) --macros $(MACRO_MODELS) --simulator $(SIMULATE)

scan-check: $(BUILD)/5_place.odb
	$(SCAN_CHECK) --netlist $(BUILD)/5_place.v --out $(VERIF)/scan/5_place

scan-check-final: $(BUILD)/8_finish.odb
	$(SCAN_CHECK) --netlist $(BUILD)/8_finish.v --out $(VERIF)/scan/8_finish

# Four-state reset
XPROP_RTL = python3 -B tests/xprop/xprop_check.py --models $(GATE_MODEL) --simulator $(SIMULATE)
XPROP_NETLIST = python3 -B tests/xprop/xprop_check.py --models $(CELL_MODELS) --macros $(MACRO_MODELS) \
	--simulator $(SIMULATE)

xprop-rtl:
	$(XPROP_RTL) --out $(VERIF)/xprop/rtl

xprop-check: $(BUILD)/5_place.odb
	@status=0; \
	$(XPROP_RTL) --out $(VERIF)/xprop/rtl || status=1; \
	$(XPROP_NETLIST) --netlist $(BUILD)/5_place.v --out $(VERIF)/xprop/5_place || status=1; \
	exit $$status

xprop-check-final: $(BUILD)/8_finish.odb
	$(XPROP_NETLIST) --netlist $(BUILD)/8_finish.v --out $(VERIF)/xprop/8_finish

# Targets that sign-off does not measure
targets-check: $(BUILD)/8_finish.odb
	@status=0; \
	python3 -B tests/checks/slvt_share.py $(BUILD)/8_finish.def || status=1; \
	python3 -B tests/checks/aspect_ratio.py $(BUILD)/8_finish.def || status=1; \
	exit $$status

pins-check:
	python3 -B tests/checks/compare_pins.py $(PINS_REFERENCE) $(PINS_REVISION)

# Each check once on a spoiled input, which it must fail with the message named
SPOILED := $(VERIF)/spoiled
FLOORPLAN_CHECK = python3 -B flow/check_floorplan.py --scan-def $(BUILD)/4_scan.def --plan $(BUILD)/2_floorplan_plan.json \
	--settings flow/settings.tcl --utilization $(CHECK_UTILIZATION)

define expect_failure
	@echo "spoiled: $(1)"; \
	output=$$($(2) 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL|ERROR" | head -4; \
	if [ $$status -eq 0 ] || ! echo "$$output" | grep -q "$(3)"; then \
		echo "SELFTEST FAIL $(1): no failure with '$(3)'"; exit 1; \
	fi
endef

verif-selftest: $(BUILD)/5_place.odb
	@mkdir -p $(SPOILED)
	python3 -B tests/scan/break_chain.py $(BUILD)/5_place.v $(BUILD)/5_place_chains.txt $(SPOILED)/swapped.v
	$(call expect_failure,two scan inputs swapped,$(SCAN_CHECK) --netlist $(SPOILED)/swapped.v --out $(SPOILED)/scan,SCAN FAIL 2 of 16 chains broken)
	python3 -B tests/xprop/drop_line.py rtl/umx_link_out.sv "slot_valid[0] <= 1'b0;" $(SPOILED)/umx_link_out.sv
	$(call expect_failure,output valid without reset,$(XPROP_RTL) --replace rtl/umx_link_out.sv $(SPOILED)/umx_link_out.sv --out $(SPOILED)/xprop,fs_out_valid not low in reset)
	for fault in slvt outline pin_moved pin_layer pin_dropped spare_removed; do \
		python3 -B tests/checks/spoil_def.py $$fault $(BUILD)/5_place.def $(SPOILED)/$$fault.def || exit 1; \
	done
	$(call expect_failure,every RVT cell made SLVT,python3 -B tests/checks/slvt_share.py $(SPOILED)/slvt.def,SLVT FAIL)
	$(call expect_failure,square die,python3 -B tests/checks/aspect_ratio.py $(SPOILED)/outline.def,ASPECT FAIL)
	$(call expect_failure,pin moved,python3 -B tests/checks/compare_pins.py $(BUILD)/5_place.def $(SPOILED)/pin_moved.def,PINS FAIL)
	$(call expect_failure,pin on another layer,python3 -B tests/checks/compare_pins.py $(BUILD)/5_place.def $(SPOILED)/pin_layer.def,PINS FAIL)
	$(call expect_failure,pin dropped,python3 -B tests/checks/compare_pins.py $(BUILD)/5_place.def $(SPOILED)/pin_dropped.def,PINS FAIL)
	$(call expect_failure,one spare cluster removed,$(FLOORPLAN_CHECK) --def $(SPOILED)/spare_removed.def --report $(SPOILED)/spare_removed.txt,FAIL [0-9]* spare clusters)
	@echo "SELFTEST PASS every check failed on its spoiled input"
