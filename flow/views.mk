# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC
views: $(BUILD)/8_finish.odb
	@mkdir -p $(BUILD)/views
	grep -v set_driving_cell constraints/func.sdc > $(BUILD)/views/upmixer.sdc
	$(call pnr,views_slow,flow/views.tcl,VIEW_CORNER=slow)
	$(call pnr,views_typical,flow/views.tcl,VIEW_CORNER=typical)
	$(call pnr,views_fast,flow/views.tcl,VIEW_CORNER=fast)
	cp $(BUILD)/8_finish.gds $(BUILD)/views/upmixer.gds
	cp $(BUILD)/8_finish.spef $(BUILD)/views/upmixer.spef
