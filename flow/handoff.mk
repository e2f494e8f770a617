# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_GRADES := 1ghz 830mhz
# The functional constraints come once for each grade, named with it, and the shift constraints once.
HANDOFF_SDC := $(HANDOFF_GRADES:%=func_%) shift
HANDOFF_TILE := $(HANDOFF)/mlse_tile
HANDOFF_TOP := $(HANDOFF)/mlse_top

HANDOFF_TOP_BUILD ?= $(TOP_BUILD)

# views of each level
HANDOFF_TILE_VIEWS := $(foreach type,gds lef v $(HANDOFF_SDC:%=%.sdc),$(HANDOFF_TILE)/mlse_tile.$(type)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/mlse_tile_$(corner).lib $(HANDOFF_TILE)/mlse_tile_$(corner).spef)
HANDOFF_TOP_VIEWS := $(foreach type,gds lef v $(HANDOFF_SDC:%=%.sdc),$(HANDOFF_TOP)/mlse_top.$(type)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mlse_top_$(corner).lib $(HANDOFF_TOP)/mlse_top_$(corner).spef)

.PHONY: handoff handoff-tile handoff-top

# The tile's views are brought up to date first, in a make of their own, so that the top's stages compare the
# new views' checksums before they decide whether to run again.
handoff:
	$(MAKE) --no-print-directory views-tile
	$(MAKE) --no-print-directory handoff-tile handoff-top
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --tile-build $(TILE_BUILD) --top-build $(HANDOFF_TOP_BUILD)

handoff-tile: $(HANDOFF_TILE_VIEWS)
handoff-top: $(HANDOFF_TOP_VIEWS)

HANDOFF_COPY = mkdir -p $(@D) && cp $< $@

# tile layout, netlist and views as built
# The abstract and the timing views are handed over as the top was built and signed off with them.
$(HANDOFF_TILE)/mlse_tile.gds: $(TILE_BUILD)/6_final.gds
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/mlse_tile.v: $(TILE_BUILD)/6_final.v
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/mlse_tile.lef: $(TILE_VIEWS)/SS.ok
	mkdir -p $(@D)
	cp $(TILE_LEF) $@

$(HANDOFF_TILE)/mlse_tile_%.lib: $(TILE_VIEWS)/%.ok
	mkdir -p $(@D)
	cp $(TILE_VIEWS)/mlse_tile_$*.lib $@

# top layout and netlist as built
# The final stage writes the database, DEF, netlist and parasitics in one session, so the DEF stands for all.
$(HANDOFF_TOP)/mlse_top.gds: $(HANDOFF_TOP_BUILD)/6_final.gds
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/mlse_top.v: $(HANDOFF_TOP_BUILD)/6_final.def
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/6_final.v $@

include tools/handoff.mk
