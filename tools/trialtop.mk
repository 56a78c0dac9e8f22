# Tool commands of the trial top's flow: gatesyn and laypnr

# Synthesis of the top alone, the block as the cell of its slow timing view
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/1_synth
	BLOCK_LIB=$(TOP_VIEWS)/upmixer_slow.lib BLOCK_LEF=$(TOP_VIEWS)/upmixer.lef $(SYNTH_TOOL) \
		--run-record $(TOP_BUILD)/1_synth/record.json tools/trialtop_synth.tcl $(TOP_BUILD)/1_synth rtl/trialtop.sv \
		> $(TOP_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1)
	cp $(TOP_BUILD)/1_synth/1_synth.v $@

# One layout stage of the top, through its own entry
top_pnr = $(call pnr,$(1),$(2),TRIAL_REVISION=$(TRIAL_REVISION))
TOP_STAGE_ENTRY := tools/trialtop_stage.tcl
