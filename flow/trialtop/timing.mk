# Trial top timing: the block's inner clock latencies, the top's port slack flat and through the block's
# timing views, and the delay of the stand-in buffers

TRIALTOP_REVISIONS := a1 b1
TRIALTOP_TIMING ?= build/trialtop_timing
SPEF_slow := SS
SPEF_typical := TT
SPEF_fast := FF

# Sign-off runs of the top and of the block, whose final netlists and parasitics the flat run reads
TOP_SIGNOFF_a1 ?= build/signoff/trialtop-a1
TOP_SIGNOFF_b1 ?= build/signoff/trialtop-b1
BLOCK_SIGNOFF_a1 ?= build/signoff/upmixer-a1
BLOCK_SIGNOFF_b1 ?= build/signoff/upmixer-b1

.PHONY: trialtop-latency $(addprefix trialtop-latency-,$(TRIALTOP_REVISIONS)) \
	trialtop-ports $(addprefix trialtop-ports-,$(TRIALTOP_REVISIONS)) \
	$(addprefix trialtop-ports-sessions-,$(TRIALTOP_REVISIONS)) trialtop-ports-selftest \
	trialtop-buffers $(addprefix trialtop-buffers-,$(TRIALTOP_REVISIONS)) \
	$(addprefix trialtop-buffers-selftest-,$(TRIALTOP_REVISIONS))

# Inner clock latencies of each revision's released layout, committed as constraints/trialtop_block_REV.tcl
LATENCY_SLEWS := 0 5 10 20 30 40 60 80

define block_latency
	$(call view_session,latency_$(2),flow/trialtop/block_latency.tcl,VIEW_CORNER=$(2) VIEW_LAYOUT=$(LAYOUT_$(1)) \
		VIEW_FINAL=$(call final,$(1)) VIEW_SPEF=$(VIEWS_OUT)/revision_$(1)/extracted.spef \
		VIEW_SDC=views/revision_$(1)/upmixer_func.sdc \
		LATENCY_SLEWS="$(LATENCY_SLEWS)" LATENCY_REPORT=$(BUILD)/latency_$(2).txt)
endef

trialtop-latency: $(addprefix trialtop-latency-,$(TRIALTOP_REVISIONS))

$(addprefix trialtop-latency-,$(TRIALTOP_REVISIONS)): BUILD = $(TRIALTOP_TIMING)/latency_$*
$(addprefix trialtop-latency-,$(TRIALTOP_REVISIONS)): trialtop-latency-%:
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/latency_*.txt
	$(call block_latency,$*,slow)
	$(call block_latency,$*,typical)
	$(call block_latency,$*,fast)
	python3 -B flow/trialtop/block_table.py --revision $* --layout $(LAYOUT_$*)/$(call final,$*).odb \
		--parasitics $(VIEWS_OUT)/revision_$*/extracted.spef \
		--out constraints/trialtop_block_$*.tcl $(BUILD)/latency_slow.txt $(BUILD)/latency_typical.txt \
		$(BUILD)/latency_fast.txt

# Port slack of the routed top, flat and through the block's view, at every mode and corner. Arguments:
# revision, side, mode, corner and, where given, another view for the corner. PORTS_BLOCK_SPEF reads one
# other extraction of the block at every corner, such as the layout's own, which its views were written from.
PORTS := python3 -B flow/trialtop/compare_ports.py
uppercase = $(shell echo $(1) | tr a-z A-Z)

define top_ports
	$(call view_session,ports_$(2)_$(3)_$(4),flow/trialtop/ports.tcl,REVISION=$(1) BLOCK_SIDE=$(2) SIGNOFF_MODE=$(3) \
		VIEW_CORNER=$(4) PORTS_SDC=constraints/trialtop_$(3).sdc PORTS_REPORT=$(BUILD)/$(2)_$(3)_$(4).txt \
		TOP_NETLIST=$(TOP_SIGNOFF_$(1))/layout/final.v TOP_SPEF=$(TOP_SIGNOFF_$(1))/parasitics/$(SPEF_$(4)).spef \
		BLOCK_LEF=views/revision_$(1)/upmixer.lef BLOCK_VIEW=$(or $(5),views/revision_$(1)/upmixer_$(4).lib) \
		BLOCK_NETLIST=$(BLOCK_SIGNOFF_$(1))/layout/final.v \
		BLOCK_SPEF=$(or $(PORTS_BLOCK_SPEF),$(BLOCK_SIGNOFF_$(1))/parasitics/$(SPEF_$(4)).spef) \
		BLOCK_SDC=views/revision_$(1)/upmixer_func.sdc)
endef

define top_ports_corner
	$(call top_ports,$(1),flat,$(2),$(3))
	$(call top_ports,$(1),view,$(2),$(3))
endef

trialtop-ports: $(addprefix trialtop-ports-,$(TRIALTOP_REVISIONS))

$(addprefix trialtop-ports-,$(TRIALTOP_REVISIONS)): trialtop-ports-%: trialtop-ports-sessions-%
	$(PORTS) --label "revision $(call uppercase,$*)" $(TRIALTOP_TIMING)/ports_$*

$(addprefix trialtop-ports-sessions-,$(TRIALTOP_REVISIONS)): BUILD = $(TRIALTOP_TIMING)/ports_$*
$(addprefix trialtop-ports-sessions-,$(TRIALTOP_REVISIONS)): trialtop-ports-sessions-%:
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/*.txt
	$(call top_ports_corner,$*,func,slow)
	$(call top_ports_corner,$*,func,typical)
	$(call top_ports_corner,$*,func,fast)
	$(call top_ports_corner,$*,shift,slow)
	$(call top_ports_corner,$*,shift,typical)
	$(call top_ports_corner,$*,shift,fast)

# The comparison once on A1's slow view with one hold arc 3 ps off, at a port that agrees in the unspoiled run
SPOILED_PORT := fs_in_valid
SPOILED_TIMING := $(TRIALTOP_TIMING)/ports_spoiled

# It takes the sessions of trialtop-ports-a1, which must have run.
trialtop-ports-selftest: BUILD = $(SPOILED_TIMING)
trialtop-ports-selftest:
	@ls $(TRIALTOP_TIMING)/ports_a1/flat_func_slow.txt > /dev/null || (echo "run make trialtop-ports-a1 first"; exit 1)
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/*.txt $(BUILD)/*.lib
	$(PORTS) --label "revision A1, $(SPOILED_PORT) alone" --port $(SPOILED_PORT) $(TRIALTOP_TIMING)/ports_a1
	cp $(TRIALTOP_TIMING)/ports_a1/*.txt $(BUILD)/
	python3 -B tests/checks/spoil_liberty.py shift $(SPOILED_PORT) hold_rising \
		views/revision_a1/upmixer_slow.lib $(BUILD)/upmixer_slow.lib
	$(call top_ports,a1,view,func,slow,$(BUILD)/upmixer_slow.lib)
	$(call expect_failure,one hold arc 3 ps off,$(PORTS) --label spoiled --port $(SPOILED_PORT) $(BUILD),$(SPOILED_PORT) hold differs by)
	@echo "SELFTEST PASS the port comparison failed on the spoiled view"

# Stand-in buffers and their wires at the slow corner, from the top's sign-off netlist and parasitics
trialtop-buffers: $(addprefix trialtop-buffers-,$(TRIALTOP_REVISIONS))

$(addprefix trialtop-buffers-,$(TRIALTOP_REVISIONS)): BUILD = $(TRIALTOP_TIMING)/buffers_$*
$(addprefix trialtop-buffers-,$(TRIALTOP_REVISIONS)): trialtop-buffers-%:
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/buffers.txt
	$(call view_session,buffers,flow/trialtop/buffers.tcl,REVISION=$* VIEW_CORNER=slow \
		TOP_NETLIST=$(TOP_SIGNOFF_$*)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF_$*)/parasitics/SS.spef \
		BLOCK_LEF=views/revision_$*/upmixer.lef BLOCK_VIEW=views/revision_$*/upmixer_slow.lib \
		BUFFERS_REPORT=$(BUILD)/buffers.txt)
	python3 -B flow/trialtop/buffer_table.py --label "revision $(call uppercase,$*)" --out $(BUILD)/buffers.rst \
		--lef views/revision_$*/upmixer.lef $(BUILD)/buffers.txt

# The buffer table once on its own report cut short, and once with a port left out
$(addprefix trialtop-buffers-selftest-,$(TRIALTOP_REVISIONS)): BUILD = $(TRIALTOP_TIMING)/buffers_$*
$(addprefix trialtop-buffers-selftest-,$(TRIALTOP_REVISIONS)): trialtop-buffers-selftest-%:
	head -n -1 $(BUILD)/buffers.txt > $(BUILD)/buffers_cut.txt
	$(call expect_failure,report without its end line,python3 -B flow/trialtop/buffer_table.py --label cut \
		--out $(BUILD)/buffers_cut.rst --lef views/revision_$*/upmixer.lef $(BUILD)/buffers_cut.txt,cut short)
	grep -v '^port fs_in_valid ' $(BUILD)/buffers.txt > $(BUILD)/buffers_short.txt
	$(call expect_failure,report without fs_in_valid,python3 -B flow/trialtop/buffer_table.py --label short \
		--out $(BUILD)/buffers_short.rst --lef views/revision_$*/upmixer.lef $(BUILD)/buffers_short.txt,fs_in_valid)
	@echo "SELFTEST PASS the buffer table failed on a report cut short and on one without a port"
