# Layout tool sessions on a finished layout or on its hand-off views. They end on no run-end check and
# let the same messages pass as the layout stages (pnr in tools.mk).
define view_session
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) STAGE=$(1) STAGE_SCRIPT=$(2) $(3) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
		--no-guess --allow STA-1122,STA-9764,STA-1556,DRT-9890 --run-record $(BUILD)/logs/$(1).record.json \
		-log $(BUILD)/logs/$(1).log tools/session.tcl > /dev/null \
		|| (grep -E 'ERROR|Error|^Check' $(BUILD)/logs/$(1).log | tail -20; exit 1)
endef
