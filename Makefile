SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
EQ_DIR := $(BUILD_DIR)/eq
SIM_DIR := $(BUILD_DIR)/sim

# SOURCES
# The design files are listed once, in designs/NAME.json.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/pdec_tile.json)
TOP_RTL := $(call design_files,designs/pdec_top.json)

# LAYOUT
# tools/layout.mk gives the layout targets their recipes and may name these files otherwise.
-include tools/layout.mk
TILE_PLACED_DEF ?= $(BUILD_DIR)/layout/pdec_tile/tile_place.def
TILE_PLACED_NETLIST ?= $(BUILD_DIR)/layout/pdec_tile/tile_place.v
TILE_SLOW_LIB ?= $(BUILD_DIR)/layout/pdec_tile/pdec_tile_slow.lib
LAYOUT_TARGETS := floorplan-tile place-tile views-tile floorplan-top place-top views-top check-floorplan
.PHONY: $(LAYOUT_TARGETS)
ifeq ($(wildcard tools/layout.mk),)
$(LAYOUT_TARGETS):
	@echo "$@: tools/layout.mk is missing"; exit 1
endif

include tools/tools.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/eco.mk

# SYNTHESIS
.PHONY: synth-tile synth-top
synth-tile: $(SYNTH_DIR)/pdec_tile/synth.v
synth-top: $(SYNTH_DIR)/pdec_top/synth.v

# EQUIVALENCE
.PHONY: eq-tile eq-tile-placed eq-top
eq-tile: $(EQ_DIR)/tile_synth/passed
eq-tile-placed: $(EQ_DIR)/tile_placed/passed
eq-top: $(EQ_DIR)/top_synth/passed

# SIMULATION
.PHONY: bench bench-verilator bench-four-state reset-check reset-check-rtl reset-check-netlist reset-check-placed
bench: bench-verilator bench-four-state
reset-check: reset-check-rtl reset-check-netlist

# SIGN-OFF
# The tile's IR feed points follow its final grid and the top's M7 pitch.
.PHONY: tile-sources
tile-sources: $(BUILD_DIR)/layout/pdec_tile/final.def
	python3 scripts/tile_sources.py --def $< --pitch 5.4 --out signoff/pdec_tile.sources.toml

# The top's bumps stand on its M8 and M9 mesh, half a pitch in from the die corner.
.PHONY: top-sources
top-sources: $(BUILD_DIR)/layout/pdec_top/final.def
	python3 scripts/top_sources.py --def $< --pitch 40 --origin 20 --pad 20 --out signoff/pdec_top.sources.toml

.PHONY: early early-tile early-top signoff-tile signoff-top
early: early-tile early-top

early-tile: $(SYNTH_DIR)/pdec_tile/synth.v
	signoff run signoff/pdec_tile.toml --early $(firstword $(wildcard $(TILE_PLACED_DEF)) $<)

# The top's configuration names the tile's views at every corner.
early-top: views-tile $(SYNTH_DIR)/pdec_top/synth.v
	signoff run signoff/pdec_top.toml --early $(SYNTH_DIR)/pdec_top/synth.v

# SIGNOFF_FLAGS = --release holds both levels to the release bars, with nothing open.
SIGNOFF_FLAGS ?=

signoff-tile:
	signoff run signoff/pdec_tile.toml $(SIGNOFF_FLAGS)

# The top reads the tile's report, so the two never run side by side.
signoff-top:
	signoff run signoff/pdec_top.toml $(SIGNOFF_FLAGS)

# Every level from its RTL to GDS and its views, ECOs included, the sign-off of the tile and of the delivered
# top (release 1.2's ECO), then the project's own checks, which read the parasitics that sign-off writes.
# With -k every step runs, and any failure fails the whole. Release 1.0's and 1.1's tops are built as the
# ECOs' starts; signoff-top and signoff-eco sign them off on their own.
SIGNOFF_STEPS := signoff-tile signoff-eco2 ir-maps scan-shift-tile reset-check $(ECO_STEPS) handoff-sdc-check
.PHONY: signoff
signoff: gds-tile views-tile tile-sources gds-top top-sources handoff
	$(MAKE) -k $(SIGNOFF_STEPS)

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# IR MAPS
# Pictures of each level's static drop at full load, from the voltage files that sign-off writes.
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py --ir $(BUILD_DIR)/signoff/pdec_tile/ir --supply 0.7 --bin 0.5 --pixel 2 --out doc/pdec_tile_ir.png
	python3 scripts/ir_map.py --ir $(BUILD_DIR)/signoff/pdec_top_eco2/ir --supply 0.7 --bin 1 --pixel 1 --out doc/pdec_top_ir.png

# ECO PICTURES
# Where each ECO added (red) and removed (blue) cells on its start's routed top.
.PHONY: picture-eco picture-eco2
picture-eco:
	python3 scripts/eco_picture.py --start $(BUILD_DIR)/layout/pdec_top/final.def --final $(BUILD_DIR)/eco/pdec_top/final.def \
	    --lef $(BUILD_DIR)/layout/pdec_tile/pdec_tile.lef --out doc/pdec_top_eco.png

picture-eco2:
	python3 scripts/eco_picture.py --start $(BUILD_DIR)/eco/pdec_top/final.def --final $(BUILD_DIR)/eco2/pdec_top/final.def \
	    --lef $(BUILD_DIR)/layout/pdec_tile/pdec_tile.lef --out doc/pdec_top_eco2.png

# HAND-OFF
# Each level's GDS, abstract, timing views at the three corners, final netlist, parasitics and the plain SDC
# of each mode: release 1.2's top (the second ECO, whose GDS holds the tile) with release 1.0's tile.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FROM := pdec_tile=$(BUILD_DIR)/layout/pdec_tile pdec_top=$(BUILD_DIR)/eco2/pdec_top
HANDOFF_SDCS := $(foreach pair,$(HANDOFF_FROM),$(foreach mode,$(SDC_MODES),\
                  $(lastword $(subst =, ,$(pair)))/$(firstword $(subst =, ,$(pair))).$(mode).sdc))
.PHONY: handoff
handoff: gds-tile views-tile gds-top views-top gds-eco2 views-eco2 $(HANDOFF_SDCS)
	for pair in $(HANDOFF_FROM); do \
	    level=$${pair%%=*}; from=$${pair#*=}; \
	    rm -rf $(HANDOFF_DIR)/$$level; \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    cp $$from/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	    cp $$from/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	    cp $$from/$$level.lef $$from/$$level.spef $(HANDOFF_DIR)/$$level/; \
	    cp $(foreach corner,slow typical fast,$$from/$${level}_$(corner).lib) $(HANDOFF_DIR)/$$level/; \
	    cp $(foreach mode,$(SDC_MODES),$$from/$$level.$(mode).sdc) $(HANDOFF_DIR)/$$level/; \
	done
	ls -l $(HANDOFF_DIR)/*

# TESTS
# The test command of CI.
.PHONY: test
test:
	bash scripts/test.sh

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(SIM_DIR)
