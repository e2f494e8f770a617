# Tool commands of the top

# synthesis, with the tile kept as a black box
$(TOP_BUILD)/1_synth.v: tools/synth_top.tcl tools/synth.tcl $(TOP_RTL) $(FLOW_GRADE_SDC) $(TOP_FUNC_SDC)
	mkdir -p $(TOP_BUILD)
	cat $(FLOW_GRADE_SDC) $(TOP_FUNC_SDC) > $(TOP_BUILD)/1_synth.sdc
	$(SYNTHESIS) tools/synth_top.tcl out $(TOP_BUILD) top mlse_top sdc $(TOP_BUILD)/1_synth.sdc threads $(TOP_THREADS) \
	    sources "-blackbox mlse_tile $(TOP_RTL)" 2>&1 | tee $(TOP_BUILD)/1_synth.log

# physical stages, one session and one checkpoint each
TOP_ENV += ROUTER_SETTINGS=tools/router_top.tcl
TOP_ENV_CORNERS += ROUTER_SETTINGS=tools/router_top.tcl
TOP_SCRIPTS += tools/router_top.tcl
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TILE_LEF_STAMP) flow/top/floorplan.tcl flow/top/pins.tcl \
    $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	$(TOP_ENV) $(ROUTER) -exit flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(ROUTER) -exit flow/top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/3_pdn.log

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(ROUTER) -exit flow/top/scan.tcl 2>&1 | tee $(TOP_BUILD)/4_scan.log

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TILE_LIB_STAMP) flow/top/place.tcl flow/common/scan.tcl \
    $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	$(TOP_ENV) $(ROUTER) -exit flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/5_place.log

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/5_place.odb $(TILE_LIB_STAMP) flow/top/cts.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(TOP_ENV_CORNERS) $(ROUTER) -exit flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/6_1_cts.log

$(TOP_BUILD)/6_2_groute.odb: $(TOP_BUILD)/6_1_cts.odb flow/top/groute.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(TOP_ENV_CORNERS) $(ROUTER) -exit flow/top/groute.tcl 2>&1 | tee $(TOP_BUILD)/6_2_groute.log

$(TOP_BUILD)/6_3_fill.odb: $(TOP_BUILD)/6_2_groute.odb flow/top/fill.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(ROUTER) -exit flow/top/fill.tcl 2>&1 | tee $(TOP_BUILD)/6_3_fill.log

$(TOP_BUILD)/6_4_route.odb: $(TOP_BUILD)/6_3_fill.odb flow/top/route.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(TOP_ENV_CORNERS) $(ROUTER) -exit flow/top/route.tcl 2>&1 | tee $(TOP_BUILD)/6_4_route.log

$(TOP_BUILD)/6_5_eco.odb: $(TOP_BUILD)/6_4_route.odb flow/top/eco.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(TOP_ENV_CORNERS) $(ROUTER) -exit flow/top/eco.tcl 2>&1 | tee $(TOP_BUILD)/6_5_eco.log

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/6_5_eco.odb flow/top/final.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(TOP_ENV_CORNERS) $(ROUTER) -exit flow/top/final.tcl 2>&1 | tee $(TOP_BUILD)/6_final.log
