# RELEASE 1.1: THE IDLE-POWER ECO
# The RTL change is a patch on a copy of rtl/. The patched top is synthesized as the top is, the patch
# tool finds the edits that take release 1.0's routed top to it, and the router applies them to that
# database in place. Release 1.0's own targets and files are untouched.
ECO_DIR := $(BUILD_DIR)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCH := eco/idle_power.patch
ECO_SYNTH := $(ECO_DIR)/synth/synth.v
ECO_LAYOUT := $(ECO_DIR)/pdec_top
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
ECO_SYNTH_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_SYNTH_RTL))

.PHONY: eco-rtl synth-eco eco-patch eco-top gds-eco views-eco eq-eco signoff-eco
eco-rtl: $(ECO_RTL_DIR)/patched
synth-eco: $(ECO_SYNTH)
eco-patch: $(ECO_LAYOUT)/edits.tcl
eco-top: $(ECO_LAYOUT)/final.odb
gds-eco: $(ECO_LAYOUT)/final.gds
views-eco: $(foreach corner,$(CORNERS),$(ECO_LAYOUT)/pdec_top_$(corner).lib) $(ECO_LAYOUT)/pdec_top.lef $(ECO_LAYOUT)/pdec_top.spef

$(ECO_RTL_DIR)/patched: $(TILE_RTL) $(TOP_RTL) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -p1 -s -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

$(ECO_TOP_RTL): $(ECO_RTL_DIR)/patched

# The same script, libraries and tile view as the top of release 1.0.
$(ECO_SYNTH): $(ECO_RTL_DIR)/patched $(TILE_SLOW_LIB) constraints/pdec_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl pdec_top $(@D) constraints/pdec_top.sdc "$(SYNTH_LIBS) $(TOP_MACRO_LIBS)" \
	    "" $(ECO_SYNTH_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[012]" $(@D)/synth.log; cat $(@D)/figures.txt

# The start is release 1.0's routed top.
$(ECO_LAYOUT)/edits.tcl: $(ECO_SYNTH) $(TOP_LAYOUT)/final.odb scripts/eco_patch.py scripts/design_files.py scripts/scan_shift.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --start $(TOP_LAYOUT)/final.v --start-def $(TOP_FINAL_DEF) --goal $(ECO_SYNTH) \
	    --top pdec_top --lef $(TILE_LEF) --platform $(PLATFORM_DIR) --edits $@.tmp --report $(@D)/patch.json \
	    > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; rm -f $@.tmp; exit 1)
	grep -v "^  differs" $(@D)/patch.log
	mv $@.tmp $@

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/edits.tcl $(TOP_LAYOUT)/final.odb $(TOP_SDC) flow/top_eco.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_eco.tcl,top_eco,SDC=$(TOP_SDC) $(TOP_CORNER_VIEWS) START_ODB=$(TOP_LAYOUT)/final.odb EDITS=$<)
	grep -h "^top eco\|DRT-0199" $(@D)/top_eco.log | tail -14
	grep -h "DRT-0199" $(@D)/top_eco.log | tail -1 | grep -q " = 0\.$$" \
	    || (echo "top eco: the router left violations"; rm -f $@; exit 1)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(TILE_GDS) $(TILE_LEF) flow/stream.py
	$(KLAYOUT) -rd design=pdec_top -rd def_file=$(ECO_LAYOUT)/final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)" -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(TILE_GDS)" \
	    -rd allow_empty=fakeram7_64x256 -rd out_file=$@ -r flow/stream.py \
	    > $(ECO_LAYOUT)/stream.log 2>&1 || (tail -20 $(ECO_LAYOUT)/stream.log; rm -f $@; exit 1)
	tail -1 $(ECO_LAYOUT)/stream.log

# The views come from release 1.0's scripts, run on the ECO's database.
$(ECO_LAYOUT)/pdec_top_%.lib: $(ECO_LAYOUT)/final.odb $(TILE_LAYOUT)/pdec_tile_%.lib $(TOP_SDC) flow/top_views.tcl flow/view_sdc.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_views.tcl,top_views_$*,SDC=$(TOP_SDC) CORNER=$* TILE_LIB=$(TILE_LAYOUT)/pdec_tile_$*.lib)
	grep -h "^top views" $(@D)/top_views_$*.log

$(ECO_LAYOUT)/pdec_top.lef: $(ECO_LAYOUT)/final.odb flow/top_abstract.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/top_abstract.tcl,top_abstract,)

$(ECO_LAYOUT)/pdec_top.spef: $(ECO_LAYOUT)/final.odb flow/parasitics.tcl $(FLOW_COMMON)
	$(call run_stage,$(@D),flow/parasitics.tcl,top_parasitics,DESIGN=pdec_top)

# EQUIVALENCE
# The patched top's synthesis against the patched RTL, as for the top of release 1.0.
eq-eco: $(EQ_DIR)/eco_synth/passed

$(EQ_DIR)/eco_synth/passed: $(ECO_SYNTH) tools/eq_job.py
	python3 tools/eq_job.py --top pdec_top --libs "$(SYNTH_LIBS) $(TOP_MACRO_LIBS)" --clocks clk pclk --scan \
	    --black-box pdec_tile --hints $(ECO_DIR)/synth/hints --work $(@D) --netlist $< $(ECO_TOP_RTL)
	touch $@

# SIGN-OFF AND OWN CHECKS OF THE ECO
# The ECO's own configuration reads the tile's report, so it runs after both levels of release 1.0.
signoff-eco:
	signoff run signoff/pdec_top_eco.toml $(SIGNOFF_FLAGS)

ECO_CHECKS := CHECK_TOP_NETLIST=$(ECO_LAYOUT)/final.v CHECK_DIR=$(ECO_DIR)/own_timing TOP_SPEF_DIR=$(BUILD_DIR)/signoff/pdec_top_eco/parasitics
# Release 1.1's power targets: idle at most 13.0% of full load and 2.10 mW.
ECO_POWER := POWER_TOP_DIR=$(ECO_LAYOUT) OWN_DIR=$(ECO_DIR)/own POWER_LIMITS="--idle-limit-pct 13.0 --idle-limit-mw 2.10"
ECO_STEPS := scan-shift-eco flat-timing-eco clock-tree-eco reset-check-eco own-checks-eco
.PHONY: $(ECO_STEPS) power-eco power-units-eco

scan-shift-eco:
	$(MAKE) scan-shift-top $(ECO_CHECKS)

flat-timing-eco:
	$(MAKE) flat-timing $(ECO_CHECKS)

clock-tree-eco:
	$(MAKE) clock-tree $(ECO_CHECKS)

own-checks-eco:
	$(MAKE) own-checks $(ECO_POWER)

power-eco:
	$(MAKE) power $(ECO_POWER)

power-units-eco:
	$(MAKE) power-units $(ECO_POWER)

# Four states, on the patched RTL.
reset-check-eco: $(ECO_RTL_DIR)/patched
	$(RESET_CHECK) --design designs/pdec_top_eco.json --work $(SIM_DIR)/reset/eco_rtl --model sim/fakeram7_64x256.sv
