# Router sessions of the hand-off views

HANDOFF_ENV := THREADS=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_TOP_ENV := $(HANDOFF_ENV) TOP_BUILD=$(HANDOFF_TOP_BUILD) TILE_VIEWS=$(HANDOFF_TILE)

# parasitics, one corner a session
$(HANDOFF_TILE)/mlse_tile_%.spef: $(TILE_BUILD)/6_final.odb flow/handoff/spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_DESIGN=mlse_tile HANDOFF_DB=$< HANDOFF_DIR=$(@D) FLOW_CORNER=$* \
	    $(ROUTER) -exit flow/handoff/spef.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_tile_$*.spef.log

$(HANDOFF_TOP)/mlse_top_%.spef: $(HANDOFF_TOP_BUILD)/6_final.def flow/handoff/spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_DESIGN=mlse_top HANDOFF_DB=$(HANDOFF_TOP_BUILD)/6_final.odb HANDOFF_DIR=$(@D) FLOW_CORNER=$* \
	    $(ROUTER) -exit flow/handoff/spef.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_top_$*.spef.log

# constraints, one mode and grade a session on the slow and fast parasitics
$(HANDOFF_TILE)/mlse_tile.func_%.sdc: $(TILE_BUILD)/6_final.odb constraints/mlse_tile.func.sdc constraints/grade_%.sdc \
    flow/handoff/sdc.tcl $(TILE_STAGE_SCRIPTS) $(HANDOFF_TILE)/mlse_tile_SS.spef $(HANDOFF_TILE)/mlse_tile_FF.spef
	$(HANDOFF_ENV) HANDOFF_DESIGN=mlse_tile HANDOFF_DIR=$(@D) FLOW_MODE=func FLOW_GRADE=$* FLOW_CORNERS="SS FF" \
	    $(ROUTER) -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_tile_func_$*.sdc.log

$(HANDOFF_TILE)/mlse_tile.shift.sdc: $(TILE_BUILD)/6_final.odb constraints/mlse_tile.shift.sdc flow/handoff/sdc.tcl \
    $(TILE_STAGE_SCRIPTS) $(HANDOFF_TILE)/mlse_tile_SS.spef $(HANDOFF_TILE)/mlse_tile_FF.spef
	$(HANDOFF_ENV) HANDOFF_DESIGN=mlse_tile HANDOFF_DIR=$(@D) FLOW_MODE=shift FLOW_CORNERS="SS FF" \
	    $(ROUTER) -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_tile_shift.sdc.log

HANDOFF_TOP_SDC_INPUTS := $(HANDOFF_TOP_BUILD)/6_final.def flow/handoff/sdc.tcl $(TOP_SCRIPTS) \
    $(HANDOFF_TOP)/mlse_top_SS.spef $(HANDOFF_TOP)/mlse_top_FF.spef $(HANDOFF_TILE)/mlse_tile_SS.lib \
    $(HANDOFF_TILE)/mlse_tile_FF.lib
$(HANDOFF_TOP)/mlse_top.func_%.sdc: $(HANDOFF_TOP_SDC_INPUTS) constraints/mlse_top.func.sdc constraints/grade_%.sdc
	$(HANDOFF_TOP_ENV) HANDOFF_DESIGN=mlse_top HANDOFF_DIR=$(@D) FLOW_MODE=func FLOW_GRADE=$* TOP_CORNERS="SS FF" \
	    $(ROUTER) -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_top_func_$*.sdc.log

$(HANDOFF_TOP)/mlse_top.shift.sdc: $(HANDOFF_TOP_SDC_INPUTS) constraints/mlse_top.shift.sdc
	$(HANDOFF_TOP_ENV) HANDOFF_DESIGN=mlse_top HANDOFF_DIR=$(@D) FLOW_MODE=shift TOP_CORNERS="SS FF" \
	    $(ROUTER) -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_top_shift.sdc.log

# top timing views, one corner a session against the tile's view of that corner
$(HANDOFF_TOP)/mlse_top_%.lib: $(HANDOFF_TOP_BUILD)/6_final.def $(TOP_FUNC_SDC) flow/handoff/liberty.tcl $(TOP_SCRIPTS) \
    $(HANDOFF_TOP)/mlse_top_%.spef $(HANDOFF_TILE)/mlse_tile_%.lib
	$(HANDOFF_TOP_ENV) HANDOFF_DIR=$(@D) TOP_CORNERS=$* \
	    $(ROUTER) -exit flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_top_$*.lib.log

# top abstract
$(HANDOFF_TOP)/mlse_top.lef: $(HANDOFF_TOP_BUILD)/6_final.def flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) TOP_BUILD=$(HANDOFF_TOP_BUILD) HANDOFF_DIR=$(@D) \
	    $(ROUTER) -exit flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/mlse_top.lef.log
