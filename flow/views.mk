# Hand-off views of both revisions: abstract LEF, Liberty at each corner, netlist, SPEF, plain SDC and GDS
# The timing views take the parasitics as sign-off extracts them, from the final DEF in OpenROAD with the
# kit's via resistances. The layout tool's own extraction of the database read up to 13 ps apart at a port
# of the trial top.

include tools/views.mk

VIEWS_OUT := build/views
LAYOUT_a := build/flow/main
LAYOUT_b := build/revb/src/build/flow/revb
RUN_a := main
RUN_b := revb
REVISION_a := A
REVISION_b := B

# The metal-fix revisions of release 1.2, whose final files are their metal-fix stage's
LAYOUT_a1 := build/reva1/src/build/flow/reva1
LAYOUT_b1 := build/revb1/src/build/flow/revb1
RUN_a1 := reva1
RUN_b1 := revb1
REVISION_a1 := A1
REVISION_b1 := B1
FINAL_a1 := 9_fix
FINAL_b1 := 9_fix
FINAL_SCRIPT_a1 := eco/metal_fix.tcl
FINAL_SCRIPT_b1 := eco/metal_fix.tcl
REVISIONS := a b a1 b1
final = $(or $(FINAL_$(1)),8_finish)
VIEW_SCRIPTS := flow/views.mk flow/views.tcl flow/view_reference.tcl flow/views.py flow/settings.tcl flow/extract.tcl \
	tools/session.tcl tools/views.mk tools/tools.mk constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(MACRO_LIBS_FAST)

.PHONY: views views-update views-check views-selftest liberty-check $(addprefix liberty-check-,$(REVISIONS)) \
	abstract-check $(addprefix abstract-check-,$(REVISIONS)) abstract-selftest

# The abstract leaves M9 to the top between the supply straps, which are the block's pins there, and
# blocks every layer below it over the whole die.
ABSTRACT_BLOCKED := M1 M2 M3 M4 M5 M6 M7 M8
ABSTRACT_OPEN := M9

MANIFESTS := $(foreach revision,$(REVISIONS),$(VIEWS_OUT)/revision_$(revision)/MANIFEST)
views: $(MANIFESTS)

# One revision's views, named by VIEWS_REVISION
views-one: $(VIEWS_OUT)/revision_$(VIEWS_REVISION)/MANIFEST

# The layouts are only read here. Their files are hashed rather than made prerequisites, so that a
# changed flow script never reroutes a revision from this target.
$(MANIFESTS:MANIFEST=views.inputs): $(VIEWS_OUT)/revision_%/views.inputs: FORCE $(MACRO_LIBS_FAST)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach type,odb def spef v gds,$(LAYOUT_$*)/$(call final,$*).$(type)) $(VIEW_SCRIPTS) -- \
		"PLATFORM_DIR=$(PLATFORM_DIR)" "LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)"

# Plain SDC of one mode, which must time the layout as its source does
define view_constraints
	$(call view_session,views_reference_$(2),flow/view_reference.tcl,VIEW_LAYOUT=$(LAYOUT_$(1)) VIEW_FINAL=$(call final,$(1)) \
		VIEW_SPEF=$(BUILD)/extracted.spef VIEW_SDC=constraints/$(2).sdc VIEW_REFERENCE=$(BUILD)/reference_$(2).txt VIEW_SLACK=$(BUILD)/slack_$(2).txt)
	python3 flow/views.py sdc --source constraints/$(2).sdc --reference $(BUILD)/reference_$(2).txt \
		--run $(RUN_$(1)) --out $(BUILD)/upmixer_$(2).sdc
	$(call view_session,views_plain_$(2),flow/view_reference.tcl,VIEW_LAYOUT=$(LAYOUT_$(1)) VIEW_FINAL=$(call final,$(1)) \
		VIEW_SPEF=$(BUILD)/extracted.spef VIEW_SDC=$(BUILD)/upmixer_$(2).sdc VIEW_DRIVERS=constraints/$(2).sdc VIEW_SLACK=$(BUILD)/slack_$(2)_plain.txt)
	python3 flow/views.py same $(BUILD)/slack_$(2).txt $(BUILD)/slack_$(2)_plain.txt
endef

$(MANIFESTS): BUILD = $(@D)
$(MANIFESTS): $(VIEWS_OUT)/revision_%/MANIFEST: $(VIEWS_OUT)/revision_%/views.inputs
	rm -f $@
	@mkdir -p $(@D)/logs
	EXTRACT_DEF=$(LAYOUT_$*)/$(call final,$*).def EXTRACT_SPEF=$(@D)/extracted.spef \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(@D)/logs/extract.log 2>&1 \
		|| (tail -5 $(@D)/logs/extract.log; exit 1)
	$(call view_constraints,$*,func)
	$(call view_constraints,$*,shift)
	$(call view_session,views_slow,flow/views.tcl,VIEW_LAYOUT=$(LAYOUT_$*) VIEW_FINAL=$(call final,$*) VIEW_CORNER=slow \
		VIEW_SPEF=$(@D)/extracted.spef)
	$(call view_session,views_typical,flow/views.tcl,VIEW_LAYOUT=$(LAYOUT_$*) VIEW_FINAL=$(call final,$*) VIEW_CORNER=typical \
		VIEW_SPEF=$(@D)/extracted.spef)
	python3 flow/views.py abstract --source $(@D)/upmixer_blocked.lef --blocked $(ABSTRACT_BLOCKED) \
		--open $(ABSTRACT_OPEN) --out $(@D)/upmixer.lef
	$(call view_session,views_fast,flow/views.tcl,VIEW_LAYOUT=$(LAYOUT_$*) VIEW_FINAL=$(call final,$*) VIEW_CORNER=fast \
		VIEW_SPEF=$(@D)/extracted.spef)
	python3 flow/views.py collect --layout $(LAYOUT_$*) --run $(RUN_$*) --revision $(REVISION_$*) \
		--final $(call final,$*) --stage-script $(or $(FINAL_SCRIPT_$*),flow/finish.tcl) --tool $(PNR_TOOL) \
		--spef $(@D)/extracted.spef --out $(@D)

# Committed copies of the abstract, the timing views and the constraints, which sign-off compares
# with the built ones
views-update: views
	for revision in $(REVISIONS); do \
		mkdir -p views/revision_$$revision; \
		cp $(foreach name,upmixer.lef upmixer_*.lib upmixer_*.sdc,$(VIEWS_OUT)/revision_$$revision/$(name)) \
			views/revision_$$revision/ || exit 1; \
	done

# Port slack through each timing view against flat timing of its layout, every corner
CHECK_OUT := $(VIEWS_OUT)/check
LIBERTY_PORTS := python3 -B tests/checks/liberty_ports.py

define liberty_view
	$(call view_session,$(1),tests/checks/liberty_ports.tcl,LIBERTY_SIDE=view VIEW_CORNER=$(2) LIBERTY_VIEW=$(3) \
		LIBERTY_WRAPPER=$(CHECK_OUT)/$(4)/wrapper.v LIBERTY_SDC=$(CHECK_OUT)/$(4)/wrapper_$(2).sdc \
		LIBERTY_REPORT=$(5))
endef

define liberty_corner
	$(call view_session,liberty_flat_$(2),tests/checks/liberty_ports.tcl,LIBERTY_SIDE=flat VIEW_CORNER=$(2) \
		VIEW_LAYOUT=$(LAYOUT_$(1)) VIEW_FINAL=$(call final,$(1)) VIEW_SPEF=$(VIEWS_OUT)/revision_$(1)/extracted.spef \
		LIBERTY_REPORT=$(BUILD)/flat_$(2).txt)
	$(LIBERTY_PORTS) constraints --sdc $(VIEWS_OUT)/revision_$(1)/upmixer_func.sdc --drivers constraints/func.sdc \
		--flat $(BUILD)/flat_$(2).txt --out $(BUILD)/wrapper_$(2).sdc
	$(call liberty_view,liberty_view_$(2),$(2),$(VIEWS_OUT)/revision_$(1)/upmixer_$(2).lib,revision_$(1),$(BUILD)/view_$(2).txt)
endef

views-check: $(addprefix liberty-check-,$(REVISIONS)) $(addprefix abstract-check-,$(REVISIONS))

# One revision's check, named by LIBERTY_REVISION
liberty-check: $(addprefix liberty-check-,$(filter $(REVISIONS),$(LIBERTY_REVISION)))
	@$(if $(filter $(REVISIONS),$(LIBERTY_REVISION)),:,echo "LIBERTY FAIL LIBERTY_REVISION must be one of $(REVISIONS)"; exit 1)

$(addprefix liberty-check-,$(REVISIONS)): BUILD = $(CHECK_OUT)/revision_$*
$(addprefix liberty-check-,$(REVISIONS)): liberty-check-%: $(VIEWS_OUT)/revision_%/MANIFEST
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/*.txt
	$(LIBERTY_PORTS) wrapper $(VIEWS_OUT)/revision_$*/upmixer_typical.lib $(BUILD)/wrapper.v
	$(call liberty_corner,$*,slow)
	$(call liberty_corner,$*,typical)
	$(call liberty_corner,$*,fast)
	$(LIBERTY_PORTS) compare --label "revision $(REVISION_$*)" $(BUILD)

# The check once on a view with one setup arc removed and once on one with a hold arc 3 ps off
SPOILED_VIEWS := $(CHECK_OUT)/spoiled

views-selftest: BUILD = $(SPOILED_VIEWS)
views-selftest: liberty-check-a
	@mkdir -p $(SPOILED_VIEWS)/removed $(SPOILED_VIEWS)/shifted
	for folder in removed shifted; do cp $(CHECK_OUT)/revision_a/*.txt $(SPOILED_VIEWS)/$$folder/ || exit 1; done
	python3 -B tests/checks/spoil_liberty.py remove fs_out_ready setup_rising \
		$(VIEWS_OUT)/revision_a/upmixer_slow.lib $(SPOILED_VIEWS)/removed/upmixer_slow.lib
	$(call liberty_view,liberty_removed,slow,$(SPOILED_VIEWS)/removed/upmixer_slow.lib,revision_a,$(SPOILED_VIEWS)/removed/view_slow.txt)
	$(call expect_failure,one setup arc removed,$(LIBERTY_PORTS) compare --label spoiled $(SPOILED_VIEWS)/removed,fs_out_ready setup has no arc in the view)
	python3 -B tests/checks/spoil_liberty.py shift job_cmd_valid hold_rising \
		$(VIEWS_OUT)/revision_a/upmixer_slow.lib $(SPOILED_VIEWS)/shifted/upmixer_slow.lib
	$(call liberty_view,liberty_shifted,slow,$(SPOILED_VIEWS)/shifted/upmixer_slow.lib,revision_a,$(SPOILED_VIEWS)/shifted/view_slow.txt)
	$(call expect_failure,one hold arc 3 ps off,$(LIBERTY_PORTS) compare --label spoiled $(SPOILED_VIEWS)/shifted,job_cmd_valid hold differs by)
	@echo "SELFTEST PASS the Liberty check failed on both spoiled views"

# Abstract against its revision's GDS, both ways. The net of each M9 shape comes from the GDS's pin
# labels, through V8 and M8 where the label sits on another strap.
ABSTRACT_CHECK = $(PYTHON_EXE) -B tests/checks/abstract_check.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--blocked $(ABSTRACT_BLOCKED) --open $(ABSTRACT_OPEN) --connect M9 V8 M8

# One revision's check, named by ABSTRACT_REVISION
abstract-check: $(addprefix abstract-check-,$(filter $(REVISIONS),$(ABSTRACT_REVISION)))
	@$(if $(filter $(REVISIONS),$(ABSTRACT_REVISION)),:,echo "ABSTRACT FAIL ABSTRACT_REVISION must be one of $(REVISIONS)"; exit 1)

$(addprefix abstract-check-,$(REVISIONS)): abstract-check-%: $(VIEWS_OUT)/revision_%/MANIFEST
	$(ABSTRACT_CHECK) --label "revision $(REVISION_$*)" --lef $(VIEWS_OUT)/revision_$*/upmixer.lef \
		--gds $(VIEWS_OUT)/revision_$*/upmixer.gds

# The check once on release 1.0's abstract, which blocks M9 over the whole die, and once on revision A's
# abstract with one VDD strap moved into pin VSS
ABSTRACT_RELEASE := $(shell awk -F, '$$1 == "1.0" {print $$2}' runs/releases.csv)
SPOILED_ABSTRACTS := $(CHECK_OUT)/spoiled_abstract

abstract-selftest: $(VIEWS_OUT)/revision_a/MANIFEST
	@mkdir -p $(SPOILED_ABSTRACTS)
	git show $(ABSTRACT_RELEASE):views/revision_a/upmixer.lef > $(SPOILED_ABSTRACTS)/release_1.0.lef
	$(call expect_failure,abstract of release 1.0,$(ABSTRACT_CHECK) --label "release 1.0" \
		--lef $(SPOILED_ABSTRACTS)/release_1.0.lef --gds $(VIEWS_OUT)/revision_a/upmixer.gds,M9 obstruction outside the straps)
	python3 -B tests/checks/spoil_lef.py wrong_net $(VIEWS_OUT)/revision_a/upmixer.lef $(SPOILED_ABSTRACTS)/wrong_net.lef
	$(call expect_failure,one VDD strap in pin VSS,$(ABSTRACT_CHECK) --label spoiled \
		--lef $(SPOILED_ABSTRACTS)/wrong_net.lef --gds $(VIEWS_OUT)/revision_a/upmixer.gds,M9 metal of VDD outside pin VDD)
	@echo "SELFTEST PASS the abstract check failed on both spoiled abstracts"
