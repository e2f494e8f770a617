# Top level targets

TOP_BUILD := build/mlse_top
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
TOP_FUNC_SDC := constraints/mlse_top.func.sdc
TOP_SHIFT_SDC := constraints/mlse_top.shift.sdc
TOP_THREADS := 4
TOP_SCRIPTS := flow/top/setup.tcl

# The top is placed against the tile's abstract and slow-corner timing view.
TILE_LEF := $(TILE_BUILD)/views/mlse_tile.lef
TILE_SLOW_LIB := $(TILE_BUILD)/views/mlse_tile_SS.lib

# Settings reach the stage scripts through the environment, with the top's own thread count.
TOP_ENV := THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
    TOP_SDC=$(TOP_FUNC_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_SLOW_LIB)

include tools/top.mk

.PHONY: synth-top floorplan-top pdn-top place-top groute-top ci-top-early

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
groute-top: $(TOP_BUILD)/5_groute.odb

$(TILE_LEF) $(TILE_SLOW_LIB):
	@echo "$@ is missing: run make views-tile first" && false

# bump feed points for the sign-off drop analysis
# The committed copy is what sign-off reads, so a changed grid shows up as a difference here.
signoff/mlse_top.bumps.toml: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/3_bumps.toml $@

ci-top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/mlse_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v \
	    --out build/signoff/mlse_top.ci-early
