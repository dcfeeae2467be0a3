# LAYOUT
# Every stage runs in the router with four threads and saves its database and a DEF.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR := $(BUILD_DIR)/layout
TILE_LAYOUT := $(LAYOUT_DIR)/pdec_tile
TOP_LAYOUT := $(LAYOUT_DIR)/pdec_top
PNR := laypnr -no_init -no_splash -threads 4 -exit
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CORNERS := slow typical fast
SDC_MODES := func scan_shift

TILE_NETLIST ?= $(SYNTH_DIR)/pdec_tile/synth.v
TOP_NETLIST ?= $(SYNTH_DIR)/pdec_top/synth.v
TILE_SDC := constraints/pdec_tile.sdc
TOP_SDC := constraints/pdec_top.sdc
TILE_LEF := $(TILE_LAYOUT)/pdec_tile.lef
TILE_PLACED_DEF := $(TILE_LAYOUT)/tile_place.def
TILE_PLACED_NETLIST := $(TILE_LAYOUT)/tile_place.v
TILE_SLOW_LIB := $(TILE_LAYOUT)/pdec_tile_slow.lib
TILE_FINAL_DEF := $(TILE_LAYOUT)/final.def
TILE_FINAL_NETLIST := $(TILE_LAYOUT)/final.v
TILE_GDS := $(TILE_LAYOUT)/final.gds
TOP_PLACED_DEF := $(TOP_LAYOUT)/top_place.def
TOP_FINAL_DEF := $(TOP_LAYOUT)/final.def
TOP_GDS := $(TOP_LAYOUT)/final.gds
TOP_LEF := $(TOP_LAYOUT)/pdec_top.lef
FLOW_COMMON := flow/common.tcl flow/settings.tcl

# run_stage: folder, script, log name, environment
define run_stage
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(1) $(4) $(PNR) $(2) > $(1)/$(3).log 2>&1 \
	    || (tail -30 $(1)/$(3).log; exit 1)
endef

# TILE
.PHONY: floorplan-tile pdn-tile scan-tile place-tile cts-tile route-tile final-tile gds-tile ir-tile views-tile abstract-tile picture-tile
floorplan-tile: $(TILE_LAYOUT)/tile_floorplan.odb
pdn-tile: $(TILE_LAYOUT)/tile_pdn.odb
scan-tile: $(TILE_LAYOUT)/tile_scan.odb
place-tile: $(TILE_LAYOUT)/tile_place.odb
cts-tile: $(TILE_LAYOUT)/tile_cts.odb
route-tile: $(TILE_LAYOUT)/tile_route.odb
final-tile: $(TILE_LAYOUT)/final.odb
gds-tile: $(TILE_GDS)
ir-tile: $(TILE_LAYOUT)/tile_ir.log
views-tile: $(foreach corner,$(CORNERS),$(TILE_LAYOUT)/pdec_tile_$(corner).lib) $(TILE_LEF) $(TILE_LAYOUT)/pdec_tile.spef \
            $(foreach mode,$(SDC_MODES),$(TILE_LAYOUT)/pdec_tile.$(mode).sdc)
abstract-tile: $(TILE_LEF)
picture-tile: doc/pdec_tile.png

$(TILE_LAYOUT)/tile_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) flow/tile_floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_floorplan.tcl,tile_floorplan,NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC))
	grep -h "^tile outline\|^SRAM origin\|^pins:" $(@D)/tile_floorplan.log

$(TILE_LAYOUT)/tile_pdn.odb: $(TILE_LAYOUT)/tile_floorplan.odb flow/tile_pdn.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_pdn.tcl,tile_pdn,)

$(TILE_LAYOUT)/tile_scan.odb: $(TILE_LAYOUT)/tile_pdn.odb flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/scan.tcl,tile_scan,DESIGN=pdec_tile)
	grep -h "^scan:" $(@D)/tile_scan.log

$(TILE_LAYOUT)/tile_place.odb: $(TILE_LAYOUT)/tile_scan.odb $(TILE_SDC) flow/tile_place.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_place.tcl,tile_place,SDC=$(TILE_SDC))
	grep -h "^tile " $(@D)/tile_place.log

$(TILE_PLACED_DEF) $(TILE_PLACED_NETLIST): $(TILE_LAYOUT)/tile_place.odb

# The router's tree builder trades skew for slack unless -max_skew bounds it.
TILE_CTS_ARGS := -max_skew 30

$(TILE_LAYOUT)/tile_cts.odb: $(TILE_LAYOUT)/tile_place.odb $(TILE_SDC) flow/tile_cts.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_cts.tcl,tile_cts,SDC=$(TILE_SDC) CTS_ARGS="$(TILE_CTS_ARGS)")
	grep -h "^tile cts" $(@D)/tile_cts.log

$(TILE_LAYOUT)/tile_route.odb: $(TILE_LAYOUT)/tile_cts.odb $(TILE_SDC) flow/tile_route.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_route.tcl,tile_route,SDC=$(TILE_SDC))
	grep -h "^tile global route\|GRT-9010\|GRT-9011" $(@D)/tile_route.log
	grep -h "DRT-0199" $(@D)/tile_route.log | tail -1
	grep -h "DRT-0199" $(@D)/tile_route.log | tail -1 | grep -q " = 0\.$$" \
	    || (echo "tile route: the router left violations"; rm -f $@; exit 1)

$(TILE_LAYOUT)/final.odb: $(TILE_LAYOUT)/tile_route.odb $(TILE_SDC) flow/tile_final.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_final.tcl,tile_final,SDC=$(TILE_SDC))
	grep -h "^tile final" $(@D)/tile_final.log

$(TILE_FINAL_DEF) $(TILE_FINAL_NETLIST): $(TILE_LAYOUT)/final.odb

# GDS
# KLayout merges the cells' own layouts into the routed DEF.
KLAYOUT := klayout -zz
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# It depends on the database, which is written with the DEF, since make does
# not look at the DEF's time again within a run.
$(TILE_GDS): $(TILE_LAYOUT)/final.odb flow/stream.py
	$(KLAYOUT) -rd design=pdec_tile -rd def_file=$(TILE_FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd out_file=$@ -r flow/stream.py \
	    > $(TILE_LAYOUT)/stream.log 2>&1 || (tail -20 $(TILE_LAYOUT)/stream.log; rm -f $@; exit 1)
	tail -1 $(TILE_LAYOUT)/stream.log

$(TILE_LAYOUT)/tile_ir.log: $(TILE_LAYOUT)/tile_place.odb $(TILE_SDC) flow/tile_ir.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_ir.tcl,tile_ir.tmp,SDC=$(TILE_SDC))
	mv $(@D)/tile_ir.tmp.log $@
	grep -h "^IR " $@

# Each corner's view is written in a session of its own.
$(TILE_LAYOUT)/pdec_tile_%.lib: $(TILE_LAYOUT)/final.odb $(TILE_SDC) flow/tile_views.tcl flow/view_sdc.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_views.tcl,tile_views_$*,SDC=$(TILE_SDC) CORNER=$*)
	grep -h "^tile views" $(@D)/tile_views_$*.log

$(TILE_LEF): $(TILE_LAYOUT)/final.odb flow/tile_abstract.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/tile_abstract.tcl,tile_abstract,)

$(TILE_LAYOUT)/pdec_tile.spef: $(TILE_LAYOUT)/final.odb flow/parasitics.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/parasitics.tcl,tile_parasitics,DESIGN=pdec_tile)

doc/pdec_tile.png: $(TILE_PLACED_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(TILE_LAYOUT) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=400 PICTURE_HIDE=Nets/Power,Nets/Ground \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(TILE_LAYOUT)/picture.log 2>&1 || (tail -20 $(TILE_LAYOUT)/picture.log; exit 1)

# TOP
.PHONY: floorplan-top pdn-top scan-top place-top cts-top route-top final-top gds-top ir-top views-top picture-top
floorplan-top: $(TOP_LAYOUT)/top_floorplan.odb
pdn-top: $(TOP_LAYOUT)/top_pdn.odb
scan-top: $(TOP_LAYOUT)/top_scan.odb
place-top: $(TOP_LAYOUT)/top_place.odb
cts-top: $(TOP_LAYOUT)/top_cts.odb
route-top: $(TOP_LAYOUT)/top_route.odb
final-top: $(TOP_LAYOUT)/final.odb
gds-top: $(TOP_GDS)
ir-top: $(TOP_LAYOUT)/top_ir.log
views-top: $(foreach corner,$(CORNERS),$(TOP_LAYOUT)/pdec_top_$(corner).lib) $(TOP_LEF) $(TOP_LAYOUT)/pdec_top.spef \
           $(foreach mode,$(SDC_MODES),$(TOP_LAYOUT)/pdec_top.$(mode).sdc)
picture-top: doc/pdec_top.png

TOP_TILE_VIEWS := TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_SLOW_LIB)

$(TOP_LAYOUT)/top_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_SLOW_LIB) flow/top_floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_floorplan.tcl,top_floorplan,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) $(TOP_TILE_VIEWS))
	grep -h "^top outline\|^strip" $(@D)/top_floorplan.log

$(TOP_LAYOUT)/top_pdn.odb: $(TOP_LAYOUT)/top_floorplan.odb flow/top_pdn.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_pdn.tcl,top_pdn,)

$(TOP_LAYOUT)/top_scan.odb: $(TOP_LAYOUT)/top_pdn.odb flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/scan.tcl,top_scan,DESIGN=pdec_top)
	grep -h "^scan:" $(@D)/top_scan.log

$(TOP_LAYOUT)/top_place.odb: $(TOP_LAYOUT)/top_scan.odb $(TOP_SDC) flow/top_place.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_place.tcl,top_place,SDC=$(TOP_SDC) $(TOP_TILE_VIEWS))
	grep -h "^top " $(@D)/top_place.log

$(TOP_PLACED_DEF): $(TOP_LAYOUT)/top_place.odb

# The tree and its repair see the tile at both corners.
TOP_CORNER_VIEWS := TILE_LIB_SLOW=$(TILE_SLOW_LIB) TILE_LIB_FAST=$(TILE_LAYOUT)/pdec_tile_fast.lib
TOP_CTS_ARGS := -max_skew 20

$(TOP_LAYOUT)/top_cts.odb: $(TOP_LAYOUT)/top_place.odb $(TOP_SDC) $(TILE_SLOW_LIB) $(TILE_LAYOUT)/pdec_tile_fast.lib flow/top_cts.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_cts.tcl,top_cts,SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS) CTS_ARGS="$(TOP_CTS_ARGS)")
	grep -h "^top cts" $(@D)/top_cts.log

$(TOP_LAYOUT)/top_route.odb: $(TOP_LAYOUT)/top_cts.odb $(TOP_SDC) flow/top_route.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_route.tcl,top_route,SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS))
	grep -h "^top global route\|^top route\|GRT-9010\|GRT-9011" $(@D)/top_route.log
	grep -h "DRT-0199" $(@D)/top_route.log | tail -1
	grep -h "DRT-0199" $(@D)/top_route.log | tail -1 | grep -q " = 0\.$$" \
	    || (echo "top route: the router left violations"; rm -f $@; exit 1)

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/top_route.odb $(TOP_SDC) flow/top_final.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_final.tcl,top_final,SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS))
	grep -h "^top final" $(@D)/top_final.log

$(TOP_FINAL_DEF): $(TOP_LAYOUT)/final.odb

# The tile comes whole from its own GDS. The platform has no layout of the
# SRAM, which stays an empty cell and is judged by its LEF.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(TOP_GDS): $(TOP_LAYOUT)/final.odb $(TILE_GDS) $(TILE_LEF) flow/stream.py
	$(KLAYOUT) -rd design=pdec_top -rd def_file=$(TOP_FINAL_DEF) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)" -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(TILE_GDS)" \
	    -rd allow_empty=fakeram7_64x256 -rd out_file=$@ -r flow/stream.py \
	    > $(TOP_LAYOUT)/stream.log 2>&1 || (tail -20 $(TOP_LAYOUT)/stream.log; rm -f $@; exit 1)
	tail -1 $(TOP_LAYOUT)/stream.log

# The router cannot give the tiles and SRAMs their power for the drop
# analysis, so OpenROAD runs this step on the placed DEF.
$(TOP_LAYOUT)/top_ir.log: $(TOP_PLACED_DEF) $(TILE_LEF) $(TILE_LAYOUT)/pdec_tile_typical.lib flow/top_ir.tcl $(FLOW_COMMON)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(TOP_LAYOUT) PLACED_DEF=$< SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) \
	    TILE_LIB=$(TILE_LAYOUT)/pdec_tile_typical.lib $(OPENROAD) flow/top_ir.tcl \
	    > $(TOP_LAYOUT)/top_ir.tmp 2>&1 || (tail -20 $(TOP_LAYOUT)/top_ir.tmp; exit 1)
	mv $(TOP_LAYOUT)/top_ir.tmp $@
	grep -h "^IR " $@

# Each corner's view of the top is written in a session of its own, on the tile's view of that corner.
$(TOP_LAYOUT)/pdec_top_%.lib: $(TOP_LAYOUT)/final.odb $(TILE_LAYOUT)/pdec_tile_%.lib $(TOP_SDC) flow/top_views.tcl flow/view_sdc.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_views.tcl,top_views_$*,SDC=$(TOP_SDC) CORNER=$* TILE_LIB=$(TILE_LAYOUT)/pdec_tile_$*.lib)
	grep -h "^top views" $(@D)/top_views_$*.log

$(TOP_LEF): $(TOP_LAYOUT)/final.odb flow/top_abstract.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_abstract.tcl,top_abstract,)

$(TOP_LAYOUT)/pdec_top.spef: $(TOP_LAYOUT)/final.odb flow/parasitics.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/parasitics.tcl,top_parasitics,DESIGN=pdec_top)

doc/pdec_top.png: $(TOP_PLACED_DEF) $(TILE_LEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(TOP_LAYOUT) BLOCK_LEFS=$(TILE_LEF) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=500 \
	    PICTURE_HIDE=Nets/Power,Nets/Ground \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 || (tail -20 $(TOP_LAYOUT)/picture.log; exit 1)

# HAND-OFF CONSTRAINTS
# A plain SDC for each mode, from a level's final database and SPEF in any folder (the release's layout, an ECO).
# The mode is the middle part of the file's name.
sdc_mode = $(word 2,$(subst ., ,$(@F)))

# handoff_sdc: level, environment
define handoff_sdc
	$(call run_stage,$(@D),flow/handoff_sdc.tcl,handoff_sdc_$(sdc_mode),DESIGN=$(1) SDC=constraints/$(1).sdc SDC_MODE=$(sdc_mode) $(2))
	grep -h "^handoff sdc" $(@D)/handoff_sdc_$(sdc_mode).log
endef

%/pdec_tile.func.sdc: %/final.odb %/pdec_tile.spef $(TILE_SDC) flow/handoff_sdc.tcl $(FLOW_COMMON)
	$(call handoff_sdc,pdec_tile,)

%/pdec_tile.scan_shift.sdc: %/final.odb %/pdec_tile.spef $(TILE_SDC) flow/handoff_sdc.tcl $(FLOW_COMMON)
	$(call handoff_sdc,pdec_tile,)

# The top sees the tile through its slow view.
%/pdec_top.func.sdc: %/final.odb %/pdec_top.spef $(TILE_SLOW_LIB) $(TOP_SDC) flow/handoff_sdc.tcl $(FLOW_COMMON)
	$(call handoff_sdc,pdec_top,TILE_LIB=$(TILE_SLOW_LIB))

%/pdec_top.scan_shift.sdc: %/final.odb %/pdec_top.spef $(TILE_SLOW_LIB) $(TOP_SDC) flow/handoff_sdc.tcl $(FLOW_COMMON)
	$(call handoff_sdc,pdec_top,TILE_LIB=$(TILE_SLOW_LIB))

# CHECKS
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR)

check-floorplan-tile: $(TILE_PLACED_DEF)
	$(FLOORPLAN_CHECK) --level tile --def $< --netlist $(TILE_NETLIST)

check-floorplan-top: $(TOP_PLACED_DEF) $(TILE_LEF)
	$(FLOORPLAN_CHECK) --level top --def $< --lef $(TILE_LEF)
