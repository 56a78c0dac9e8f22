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
