# Top level targets

TOP_BUILD := build/mlse_top
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
TOP_FUNC_SDC := constraints/mlse_top.func.sdc
TOP_SHIFT_SDC := constraints/mlse_top.shift.sdc
TOP_SDC := $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
TOP_SCRIPTS := flow/top/setup.tcl $(FLOW_GRADE_SDC)

# The top's flow runs on four threads, beside the tile's first sign-off. The router's results change with the
# thread count, so the count stays fixed.
TOP_THREADS ?= 4

# tile views
# The top is placed against the tile's abstract and timed against its views. Each stamp holds their checksums and
# changes only when their content does, so a rewritten but equal view reruns nothing.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_LEF := $(TILE_VIEWS)/mlse_tile.lef
TILE_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/mlse_tile_$(corner).lib)
TILE_LEF_STAMP := $(TOP_BUILD)/tile_lef.sha256
TILE_LIB_STAMP := $(TOP_BUILD)/tile_libs.sha256

.PHONY: tile-views-changed
$(TILE_LEF_STAMP): tile-views-changed
	mkdir -p $(TOP_BUILD)
	sha256sum $(TILE_LEF) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_LIB_STAMP): tile-views-changed
	mkdir -p $(TOP_BUILD)
	sha256sum $(TILE_LIBS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_LEF) $(TILE_LIBS):
	@echo "$@ is missing: run make views-tile first" && false

# Settings reach the stage scripts through the environment, with the top's own thread count.
TOP_ENV := THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
    TILE_LEF=$(TILE_LEF) TILE_VIEWS=$(TILE_VIEWS)

# From the clock tree on, each session times the slow and the fast corner.
TOP_ENV_CORNERS := $(TOP_ENV) TOP_CORNERS="SS FF"

include tools/top.mk

.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top groute-top fill-top route-top eco-top final-top gds-top
.PHONY: ci-top-early

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
scan-top: $(TOP_BUILD)/4_scan.odb
place-top: $(TOP_BUILD)/5_place.odb
cts-top: $(TOP_BUILD)/6_1_cts.odb
groute-top: $(TOP_BUILD)/6_2_groute.odb
fill-top: $(TOP_BUILD)/6_3_fill.odb
route-top: $(TOP_BUILD)/6_4_route.odb
eco-top: $(TOP_BUILD)/6_5_eco.odb
final-top: $(TOP_BUILD)/6_final.def
gds-top: $(TOP_BUILD)/6_final.gds

# design rule faults of the final layout that detailed routing does not count
# The router's own count leaves out faults among fixed shapes, such as supply straps against obstructions.
.PHONY: check-drc-top
check-drc-top: $(TOP_BUILD)/6_final.def
	DRC_DB=$(TOP_BUILD)/6_final.odb DRC_REPORT=$(TOP_BUILD)/6_final_drc.rpt THREADS=$(TOP_THREADS) \
	    $(ROUTER) -exit scripts/drc_list.tcl 2>&1 | tee $(TOP_BUILD)/6_final_drc.log

# bump feed points for the sign-off drop analysis
# The committed copy is what sign-off reads, so a changed grid shows up as a difference here.
signoff/mlse_top.bumps.toml: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/3_bumps.toml $@

# layout with the tiles' own layout in place
# The tile's GDS is read over its abstract, so the top's GDS holds every cell's drawn layout.
TILE_GDS := $(TILE_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TILE_GDS) flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd out=$@ \
	    -rd lefs="$(TILE_LEF)" -rd gds="$(TILE_GDS)" -rd platform=$(PLATFORM_DIR) 2>&1 | tee $(TOP_BUILD)/6_gds.log

ci-top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/mlse_top_1ghz.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v \
	    --out build/signoff/mlse_top_1ghz.ci-early
