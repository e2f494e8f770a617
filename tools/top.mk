# Tool commands of the top

# synthesis, with the tile kept as a black box
$(TOP_BUILD)/1_synth.v: tools/synth_top.tcl tools/synth.tcl $(TOP_RTL) $(TOP_FUNC_SDC)
	mkdir -p $(TOP_BUILD)
	$(SYNTHESIS) tools/synth_top.tcl out $(TOP_BUILD) top mlse_top sdc $(TOP_FUNC_SDC) threads $(TOP_THREADS) \
	    sources "-blackbox mlse_tile $(TOP_RTL)" 2>&1 | tee $(TOP_BUILD)/1_synth.log

# physical stages
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TILE_LEF) flow/top/floorplan.tcl flow/top/pins.tcl \
    $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	$(TOP_ENV) $(ROUTER) -exit flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(ROUTER) -exit flow/top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/3_pdn.log

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TILE_SLOW_LIB) flow/top/place.tcl $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	$(TOP_ENV) $(ROUTER) -exit flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/4_place.log

$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/4_place.odb flow/top/groute.tcl $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	$(TOP_ENV) $(ROUTER) -exit flow/top/groute.tcl 2>&1 | tee $(TOP_BUILD)/5_groute.log
