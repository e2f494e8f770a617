# Tool commands of the flow

SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck

TILE_STAGE_SCRIPTS := flow/common/platform.tcl flow/tile/settings.tcl $(FLOW_GRADE_SDC)
TILE_REPAIR_SCRIPTS := $(TILE_STAGE_SCRIPTS) flow/common/modes.tcl flow/common/scan.tcl tools/router_tile.tcl
TILE_ENV := ROUTER_SETTINGS=tools/router_tile.tcl

# tile synthesis
# A constraint that synthesis cannot apply, an unmatched name among them, stops the flow.
$(TILE_BUILD)/1_synth.v: tools/synth.tcl $(TILE_RTL) $(FLOW_GRADE_SDC) $(TILE_FUNC_SDC)
	mkdir -p $(TILE_BUILD)
	cat $(FLOW_GRADE_SDC) $(TILE_FUNC_SDC) > $(TILE_BUILD)/1_synth.sdc
	$(SYNTHESIS) tools/synth.tcl out $(TILE_BUILD) top mlse_tile sdc $(TILE_BUILD)/1_synth.sdc threads $(THREADS) \
	    sources "$(TILE_RTL)" 2>&1 | tee $(TILE_BUILD)/1_synth.log
	! grep -F "[SDC-002]" $(TILE_BUILD)/1_synth.log

# tile physical stages
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC)
	$(ROUTER) -exit flow/tile/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/2_floorplan.log

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_STAGE_SCRIPTS)
	$(ROUTER) -exit flow/tile/pdn.tcl 2>&1 | tee $(TILE_BUILD)/3_pdn.log

$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/3_pdn.odb flow/tile/scan.tcl flow/common/scan.tcl $(TILE_STAGE_SCRIPTS)
	$(ROUTER) -exit flow/tile/scan.tcl 2>&1 | tee $(TILE_BUILD)/4_scan.log

$(TILE_BUILD)/5_place.odb: $(TILE_BUILD)/4_scan.odb flow/tile/place.tcl flow/common/scan.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC) \
    tools/router_tile.tcl
	$(TILE_ENV) $(ROUTER) -exit flow/tile/place.tcl 2>&1 | tee $(TILE_BUILD)/5_place.log

# tile clock tree, global and detailed route
$(TILE_BUILD)/6_1_cts.odb: $(TILE_BUILD)/5_place.odb flow/tile/cts.tcl $(TILE_REPAIR_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
	$(TILE_ENV) FLOW_CORNERS="$(TILE_REPAIR_CORNERS)" $(ROUTER) -exit flow/tile/cts.tcl 2>&1 | tee $(TILE_BUILD)/6_1_cts.log

$(TILE_BUILD)/6_2_groute.odb: $(TILE_BUILD)/6_1_cts.odb flow/tile/groute.tcl $(TILE_REPAIR_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
	$(TILE_ENV) FLOW_CORNERS="$(TILE_REPAIR_CORNERS)" $(ROUTER) -exit flow/tile/groute.tcl 2>&1 | tee $(TILE_BUILD)/6_2_groute.log

$(TILE_FINAL) &: $(TILE_BUILD)/6_2_groute.odb flow/tile/route.tcl $(TILE_REPAIR_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
	$(TILE_ENV) FLOW_CORNERS="$(TILE_REPAIR_CORNERS)" $(ROUTER) -exit flow/tile/route.tcl 2>&1 | tee $(TILE_BUILD)/6_final.log

# tile views, one corner a session
# Each session leaves mlse_tile_CORNER.lib, and the slow one the abstract too, beside its mark.
$(TILE_BUILD)/views/%.ok: $(TILE_FINAL) flow/tile/views.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC)
	mkdir -p $(TILE_BUILD)/views
	FLOW_CORNER=$* $(ROUTER) -exit flow/tile/views.tcl 2>&1 | tee $(TILE_BUILD)/views/$*.log
	touch $@

# tile constraint and grid checks, one mode a session
$(TILE_BUILD)/checks/%.ok: $(TILE_BUILD)/5_place.odb flow/tile/check.tcl $(TILE_STAGE_SCRIPTS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
	mkdir -p $(TILE_BUILD)/checks
	FLOW_MODE=$* $(ROUTER) -exit flow/tile/check.tcl 2>&1 | tee $(TILE_BUILD)/checks/$*.log
	touch $@

# tile equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder
# with its inputs one folder below. Scan outputs leave both designs, and the job holds scan_en low.
TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
TILE_LIBERTY := $(foreach group,AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT SEQ_LVT AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SS_nldm_*))

$(TILE_EQUIVALENCE)/pass: $(TILE_BUILD)/5_place.odb $(TILE_RTL) tools/mlse_tile.eqcheck.yaml scripts/drop_ports.py
	rm -rf $(TILE_EQUIVALENCE)
	mkdir -p $(TILE_EQUIVALENCE)/in $(TILE_EQUIVALENCE)/lib
	for lib in $(TILE_LIBERTY); do case $$lib in *.gz) gunzip -c $$lib ;; *) cat $$lib ;; esac \
	    > $(TILE_EQUIVALENCE)/lib/$$(basename $$lib .gz); done
	$(SYNTHESIS) ref --top mlse_tile $$(for lib in $(TILE_EQUIVALENCE)/lib/*.lib; do echo --lib $$lib; done) \
	    --remove-port scan_out -o $(TILE_EQUIVALENCE)/in/reference.v $(TILE_RTL)
	python3 scripts/drop_ports.py scan_out < $(TILE_BUILD)/5_place.v > $(TILE_EQUIVALENCE)/in/placed.v
	cp -r $(TILE_BUILD)/stages $(TILE_EQUIVALENCE)/in/stages
	cp tools/mlse_tile.eqcheck.yaml $(TILE_EQUIVALENCE)/job.yaml
	cd $$(realpath $(TILE_EQUIVALENCE)) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log
	touch $@

# tile window trials
# Each trial overrides the tile's WINDOW at synthesis only; the design itself keeps its default.
TRIAL_WINDOWS := 22 24 26 28
TRIAL_BUILD := build/synth_trials/window
TRIAL_NETLISTS := $(foreach window,$(TRIAL_WINDOWS),$(TRIAL_BUILD)/w$(window)/1_synth.v)

$(TRIAL_BUILD)/w%/1_synth.v: tools/synth.tcl $(TILE_RTL) $(FLOW_GRADE_SDC) $(TILE_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $(FLOW_GRADE_SDC) $(TILE_FUNC_SDC) > $(dir $@)1_synth.sdc
	$(SYNTHESIS) tools/synth.tcl out $(dir $@) top mlse_tile sdc $(dir $@)1_synth.sdc threads $(THREADS) window $* \
	    sources "$(TILE_RTL)" > $(dir $@)synth.log 2>&1
	grep "^synthesis:" $(dir $@)synth.log
