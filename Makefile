# Anapaest-MLSE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 8

# grade of the build
# The layout is built once, for the 1.0 GHz grade, and signed off at both grades.
FLOW_GRADE := 1ghz
FLOW_GRADE_SDC := constraints/grade_$(FLOW_GRADE).sdc
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
export THREADS PLATFORM_DIR FLOW_GRADE

# tile
TILE_BUILD := build/mlse_tile
TILE_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
TILE_FUNC_SDC := constraints/mlse_tile.func.sdc
TILE_SHIFT_SDC := constraints/mlse_tile.shift.sdc
TILE_CORNERS := SS TT FF
TILE_REPAIR_CORNERS := SS FF
TILE_FINAL := $(foreach view,odb def v spef,$(TILE_BUILD)/6_final.$(view))
export TILE_BUILD

include tools/flow.mk
-include flow/top.mk
-include flow/targets.mk
-include flow/handoff.mk

.PHONY: synth-trials-tile synth-tile floorplan-tile pdn-tile scan-tile place-tile
.PHONY: cts-tile groute-tile route-tile gds-tile views-tile signoff-tile
.PHONY: check-floorplan-tile check-constraints-tile early-tile equivalence-tile check-crossing-ends-tile ci-tile

synth-tile: $(TILE_BUILD)/1_synth.v
synth-trials-tile: $(TRIAL_NETLISTS)
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
pdn-tile: $(TILE_BUILD)/3_pdn.odb
scan-tile: $(TILE_BUILD)/4_scan.odb
place-tile: $(TILE_BUILD)/5_place.odb
cts-tile: $(TILE_BUILD)/6_1_cts.odb
groute-tile: $(TILE_BUILD)/6_2_groute.odb
route-tile: $(TILE_FINAL)
gds-tile: $(TILE_BUILD)/6_final.gds
views-tile: $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/$(corner).ok)

# tile GDS
# The cells keep the platform's own layout as instances, and the layer map is the platform's.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" 2>&1 | tee $(TILE_BUILD)/6_final_gds.log

# tile sign-off, the whole run, one grade each
# A whole run records its figures in runs/signoff.csv, which a release run then compares against. Each
# configuration writes into a folder of its own name, which the top's run of the same grade reads as its levels.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff-tile-1ghz
signoff-tile: $(TILE_BUILD)/6_final.gds
	signoff run signoff/mlse_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mlse_tile

signoff-tile-1ghz: $(TILE_BUILD)/6_final.gds
	signoff run signoff/mlse_tile_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mlse_tile_1ghz

check-floorplan-tile: $(TILE_BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/5_place.def --settings flow/tile/settings.tcl

check-constraints-tile: $(TILE_BUILD)/checks/func.ok $(TILE_BUILD)/checks/shift.ok

# The layout is built for the 1.0 GHz grade, so the early checks judge it there.
early-tile: $(TILE_BUILD)/5_place.odb
	signoff run signoff/mlse_tile_1ghz.toml -j $(THREADS) --early $(TILE_BUILD)/5_place.def \
	    --out build/signoff/mlse_tile_1ghz.early

equivalence-tile: $(TILE_BUILD)/equivalence/pass

# The shift constraints lift hold on the registers that end a path between the trees, which holds only while each
# of them is a scan flop that scan_en switches to its scan input.
CROSSING_NETLIST ?= $(TILE_BUILD)/5_place.v
check-crossing-ends-tile: $(TILE_BUILD)/5_place.odb
	python3 scripts/check_crossing_ends.py --netlist $(CROSSING_NETLIST)

ci-tile: place-tile check-constraints-tile check-floorplan-tile check-crossing-ends-tile early-tile equivalence-tile

# layout pictures
# Each picture is drawn from the newest DEF of its level; run records keep copies of the ones they discuss.
.PHONY: images
IMAGE_TILE_DEF ?= $(lastword $(sort $(wildcard $(TILE_BUILD)/[0-9]_*.def)))
IMAGE_TOP_DEF ?= $(lastword $(sort $(wildcard build/mlse_top/[0-9]_*.def)))

images:
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="" IMAGE_DEF=$(IMAGE_TILE_DEF) IMAGE_WIDTH=300 \
	    IMAGE_PNG=build/images/mlse_tile.png openroad -exit -no_init scripts/layout_image.tcl > build/images/mlse_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TILE_BUILD)/views/mlse_tile.lef" IMAGE_DEF=$(IMAGE_TOP_DEF) IMAGE_WIDTH=640 \
	    IMAGE_PNG=build/images/mlse_top.png openroad -exit -no_init scripts/layout_image.tcl > build/images/mlse_top.log 2>&1
	ls -l build/images/*.png

# checks that need only the sources
.PHONY: test-model test-units bench function-top function-tile ci signoff-early
test-model:
	python3 -m pytest -q tests/model tests/crossings

test-units:
	tests/unit/ring/run.sh
	tests/unit/top/run.sh
	tests/unit/tile/run.sh
	tests/unit/slip/run.sh
	scripts/check_unknown_outputs.sh

bench:
	scripts/run_bench.sh

# Each sign-off run gets its own folder, because a run empties the folder it writes.
# The bench, coverage and mutants do not depend on the grade, so each level runs them once, and the 1.0 GHz
# configurations are held to the lock alone.
function-top:
	signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/mlse_top.function
	signoff run signoff/mlse_top_1ghz.toml --only lock,design -j $(THREADS) --out build/signoff/mlse_top_1ghz.function

function-tile:
	signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/mlse_tile.function
	signoff run signoff/mlse_tile_1ghz.toml --only lock,design -j $(THREADS) --out build/signoff/mlse_tile_1ghz.function

signoff-early: early-tile ci-top-early

# continuous integration
# Every stage runs at once: the mutants of the tile and the top take longest, and the quick checks and the tile's
# flow fit beside them.
ci:
	$(MAKE) --no-print-directory -j6 --output-sync=line test-model test-units bench ci-function ci-flow
	@echo "ci: every stage passed"

# The mutants take longest, so each level's run goes beside the flow.
.PHONY: ci-function ci-flow
ci-function: function-top function-tile

ci-flow:
	$(MAKE) --no-print-directory ci-tile
	$(MAKE) --no-print-directory ci-top-early

# release runs
# After make signoff, all four configurations run again under the release bars, into folders of their own, so
# that the recorded runs stay for the tops' levels checks. The tops run last and alone.
.PHONY: release
release:
	signoff run signoff/mlse_tile_1ghz.toml -j $(THREADS) --release --out build/signoff/mlse_tile_1ghz.release
	signoff run signoff/mlse_tile.toml -j $(THREADS) --release --out build/signoff/mlse_tile.release
	signoff run signoff/mlse_top_1ghz.toml -j $(THREADS) --release --out build/signoff/mlse_top_1ghz.release
	signoff run signoff/mlse_top.toml -j $(THREADS) --release --out build/signoff/mlse_top.release

# further draws of the DRC windows
# Sign-off's deck runs on a random sample of windows at each level. Each further seed draws other windows, into a
# folder of its own, so that the sign-off runs stay as they are.
DRC_SEEDS := 2 3
DRC_DRAWS := $(foreach level,mlse_tile mlse_top,$(foreach seed,$(DRC_SEEDS),drc-draw-$(level)-$(seed)))
.PHONY: drc-draws
drc-draws: $(DRC_DRAWS)

drc-draw-%:
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml --only drc --seed $(word 2,$(subst -, ,$*)) -j $(THREADS) \
	    --out build/signoff/$(word 1,$(subst -, ,$*)).drc_seed$(word 2,$(subst -, ,$*))

# the whole sign-off
# Both levels from the sources to GDS, built once for the 1.0 GHz grade, and the sign-off command on each at both
# grades, the tile first because each top's levels check reads the tile's report of its grade. The top's flow needs
# only the tile's views, so it runs beside the tile's first sign-off. A top's sign-off reached 33 GiB (run
# top_016), so each runs with nothing beside it. Then the project's own checks of what the command does not judge,
# the layout checks once and the rest at each grade.
.PHONY: signoff signoff-top signoff-top-1ghz layout-top
SIGNOFF_MEMORY = python3 scripts/peak_memory.py --log build/signoff/$(1).memory --
signoff-top: build/mlse_top/6_final.gds signoff/mlse_top.bumps.toml
	mkdir -p build/signoff
	$(call SIGNOFF_MEMORY,mlse_top) signoff run signoff/mlse_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/mlse_top

signoff-top-1ghz: build/mlse_top/6_final.gds signoff/mlse_top.bumps.toml
	mkdir -p build/signoff
	$(call SIGNOFF_MEMORY,mlse_top_1ghz) signoff run signoff/mlse_top_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/mlse_top_1ghz

layout-top:
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory check-drc-top

signoff:
	$(MAKE) --no-print-directory views-tile gds-tile
	$(MAKE) --no-print-directory -j2 signoff-tile-1ghz layout-top
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top-1ghz
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory check-targets GRADE=1ghz
	$(MAKE) --no-print-directory check-targets GRADE=830mhz
	$(MAKE) --no-print-directory check-crossing-ends-tile CROSSING_NETLIST=$(TILE_BUILD)/6_final.v
	scripts/check_unknown_outputs.sh
	scripts/scan_shift.sh mlse_tile
	scripts/scan_shift.sh mlse_top
