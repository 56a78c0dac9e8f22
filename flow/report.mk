# Clock arrival at each corner and the cross-bin loops, on a final layout
# The target has no prerequisite, so that a report never rebuilds the layout that it reads.
# SPEF may name other parasitics of the same layout, such as a sign-off run's own extraction.
# The macros have one view for every corner, so each corner is read in a session of its own.
SPEF ?= $(BUILD)/8_finish.spef

.PHONY: clock-report
clock-report:
	$(call view_session,clock_report_slow,flow/clock_report.tcl,VIEW_CORNER=slow SPEF=$(SPEF) REPORT=$(BUILD)/8_finish_clock_slow.rpt)
	$(call view_session,clock_report_typical,flow/clock_report.tcl,VIEW_CORNER=typical SPEF=$(SPEF) REPORT=$(BUILD)/8_finish_clock_typical.rpt)
	$(call view_session,clock_report_fast,flow/clock_report.tcl,VIEW_CORNER=fast SPEF=$(SPEF) REPORT=$(BUILD)/8_finish_clock_fast.rpt)

# Static drop split by layer and via level, on a final layout, with the instance power of a sign-off
# run (POWER_RUN) and its feed points (first row of each net, read from the revision's [power] sources,
# or 'straps' for a supply along the whole length of every M9 strap). The sign-off solver's resistances
# are taken; the layout tool's own solver read another drop on the same layout (tools/README.rst), so the
# split runs in OpenROAD, which reads the layout as DEF.
POWER_RUN ?= build/signoff/upmixer-a
FEED_CONFIG ?= signoff/revision_a.toml
first_feed = $(or $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"][sys.argv[2]][0][2])' \
	$(FEED_CONFIG) $(1)),$(error no [power] sources of $(1) in $(FEED_CONFIG)))
FEED_VDD ?= $(call first_feed,VDD)
FEED_VSS ?= $(call first_feed,VSS)
IR_JOBS ?= 6
IR_SPLIT := python3 flow/ir_layers.py --layout $(BUILD)/8_finish.def --power $(POWER_RUN)/power/instances.tsv \
	--jobs $(IR_JOBS) --tool "openroad -exit -no_init -no_splash -threads 1"

.PHONY: ir-split
ir-split:
	$(IR_SPLIT) --net VDD --feed $(FEED_VDD) --out $(BUILD)/ir_split/VDD_$(FEED_VDD)
	$(IR_SPLIT) --net VSS --feed $(FEED_VSS) --out $(BUILD)/ir_split/VSS_$(FEED_VSS)
