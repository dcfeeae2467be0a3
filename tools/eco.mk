# ECOS
# Each ECO is a chain of RTL patches on a copy of rtl/ and tb/. The patched top is synthesized as the top
# is, the patch tool finds the edits that take the start's routed top to it, and the router applies them
# to that database in place. Release 1.1's ECO starts from release 1.0's routed top and release 1.2's
# from release 1.1's, so each release's own targets and files stay untouched.
# Release 1.1's power targets hold for both: idle at most 13.0% of full load and 2.10 mW.
ECO_POWER_LIMITS := --idle-limit-pct 13.0 --idle-limit-mw 2.10

# eco_rules: name, patches in order, start layout folder, patch tool options
define eco_rules
$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_LAYOUT := $(BUILD_DIR)/$(1)/pdec_top
$(1)_SYNTH := $(BUILD_DIR)/$(1)/synth/synth.v
$(1)_TOP_RTL := $$(patsubst rtl/%,$(BUILD_DIR)/$(1)/rtl/%,$$(TOP_RTL))
$(1)_SYNTH_RTL := $$(patsubst rtl/%,$(BUILD_DIR)/$(1)/rtl/%,$$(TOP_SYNTH_RTL))

.PHONY: $(1)-rtl synth-$(1) $(1)-patch $(1)-top gds-$(1) views-$(1) eq-$(1) signoff-$(1)
$(1)-rtl: $(BUILD_DIR)/$(1)/patched
synth-$(1): $$($(1)_SYNTH)
$(1)-patch: $$($(1)_LAYOUT)/edits.tcl
$(1)-top: $$($(1)_LAYOUT)/final.odb
gds-$(1): $$($(1)_LAYOUT)/final.gds
views-$(1): $$(foreach corner,$$(CORNERS),$$($(1)_LAYOUT)/pdec_top_$$(corner).lib) $$($(1)_LAYOUT)/pdec_top.lef \
            $$($(1)_LAYOUT)/pdec_top.spef $$(foreach mode,$$(SDC_MODES),$$($(1)_LAYOUT)/pdec_top.$$(mode).sdc)

$(BUILD_DIR)/$(1)/patched: $$(TILE_RTL) $$(TOP_RTL) tb/pdec_tb.sv $(2)
	rm -rf $$(@D)/rtl $$(@D)/tb
	mkdir -p $$(@D)
	cp -r rtl tb $$(@D)/
	for patch in $(2); do patch -p1 -s -d $$(@D) < $$$$patch || exit 1; done
	touch $$@

$$($(1)_TOP_RTL): $(BUILD_DIR)/$(1)/patched

# The same script, libraries and tile view as the top of release 1.0.
$$($(1)_SYNTH): $(BUILD_DIR)/$(1)/patched $$(TILE_SLOW_LIB) constraints/pdec_top.sdc tools/synth.tcl
	mkdir -p $$(@D)
	gatesyn tools/synth.tcl pdec_top $$(@D) constraints/pdec_top.sdc "$$(SYNTH_LIBS) $$(TOP_MACRO_LIBS)" \
	    "" $$($(1)_SYNTH_RTL) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	grep -h "FLOW-04[012]" $$(@D)/synth.log; cat $$(@D)/figures.txt

$$($(1)_LAYOUT)/edits.tcl: $$($(1)_SYNTH) $(3)/final.odb scripts/eco_patch.py scripts/design_files.py scripts/scan_shift.py
	mkdir -p $$(@D)
	python3 scripts/eco_patch.py --start $(3)/final.v --start-def $(3)/final.def --goal $$($(1)_SYNTH) \
	    --top pdec_top --lef $$(TILE_LEF) --platform $$(PLATFORM_DIR) $(4) --edits $$@.tmp --report $$(@D)/patch.json \
	    > $$(@D)/patch.log 2>&1 || (tail -20 $$(@D)/patch.log; rm -f $$@.tmp; exit 1)
	grep -v "^  differs" $$(@D)/patch.log
	mv $$@.tmp $$@

$$($(1)_LAYOUT)/final.odb: $$($(1)_LAYOUT)/edits.tcl $(3)/final.odb $$(TOP_SDC) flow/top_eco.tcl $$(FLOW_COMMON)
	$$(call run_stage,$$(@D),flow/top_eco.tcl,top_eco,SDC=$$(TOP_SDC) $$(TOP_CORNER_VIEWS) START_ODB=$(3)/final.odb EDITS=$$<)
	grep -h "^top eco\|DRT-0199" $$(@D)/top_eco.log | tail -14
	grep -h "DRT-0199" $$(@D)/top_eco.log | tail -1 | grep -q " = 0\.$$$$" \
	    || (echo "top eco: the router left violations"; rm -f $$@; exit 1)

$$($(1)_LAYOUT)/final.def $$($(1)_LAYOUT)/final.v: $$($(1)_LAYOUT)/final.odb

$$($(1)_LAYOUT)/final.gds: $$($(1)_LAYOUT)/final.odb $$(TILE_GDS) $$(TILE_LEF) flow/stream.py
	$$(KLAYOUT) -rd design=pdec_top -rd def_file=$$($(1)_LAYOUT)/final.def -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$$(CELL_LEFS) $$(SRAM_LEF) $$(TILE_LEF)" -rd cell_gds="$$(CELL_GDS)" -rd block_gds="$$(TILE_GDS)" \
	    -rd allow_empty=fakeram7_64x256 -rd out_file=$$@ -r flow/stream.py \
	    > $$($(1)_LAYOUT)/stream.log 2>&1 || (tail -20 $$($(1)_LAYOUT)/stream.log; rm -f $$@; exit 1)
	tail -1 $$($(1)_LAYOUT)/stream.log

# The views come from release 1.0's scripts, run on the ECO's database.
$$($(1)_LAYOUT)/pdec_top_%.lib: $$($(1)_LAYOUT)/final.odb $$(TILE_LAYOUT)/pdec_tile_%.lib $$(TOP_SDC) flow/top_views.tcl \
                                flow/view_sdc.tcl $$(FLOW_COMMON)
	$$(call run_stage,$$(@D),flow/top_views.tcl,top_views_$$*,SDC=$$(TOP_SDC) CORNER=$$* TILE_LIB=$$(TILE_LAYOUT)/pdec_tile_$$*.lib)
	grep -h "^top views" $$(@D)/top_views_$$*.log

$$($(1)_LAYOUT)/pdec_top.lef: $$($(1)_LAYOUT)/final.odb flow/top_abstract.tcl $$(FLOW_COMMON)
	$$(call run_stage,$$(@D),flow/top_abstract.tcl,top_abstract,)

$$($(1)_LAYOUT)/pdec_top.spef: $$($(1)_LAYOUT)/final.odb flow/parasitics.tcl $$(FLOW_COMMON)
	$$(call run_stage,$$(@D),flow/parasitics.tcl,top_parasitics,DESIGN=pdec_top)

# The patched top's synthesis against the patched RTL, as for the top of release 1.0.
eq-$(1): $$(EQ_DIR)/$(1)_synth/passed

$$(EQ_DIR)/$(1)_synth/passed: $$($(1)_SYNTH) tools/eq_job.py
	python3 tools/eq_job.py --top pdec_top --libs "$$(SYNTH_LIBS) $$(TOP_MACRO_LIBS)" --clocks clk pclk --scan \
	    --black-box pdec_tile --hints $(BUILD_DIR)/$(1)/synth/hints --work $$(@D) --netlist $$< $$($(1)_TOP_RTL)
	touch $$@

# The ECO's own configuration reads the tile's report, so it runs after the tile's sign-off.
signoff-$(1):
	signoff run signoff/pdec_top_$(1).toml $$(SIGNOFF_FLAGS)

# Own checks of the ECO's top, with the tile of release 1.0.
.PHONY: scan-shift-$(1) flat-timing-$(1) clock-tree-$(1) reset-check-$(1) own-checks-$(1) power-$(1) power-units-$(1)
$(1)_CHECKS := CHECK_TOP_NETLIST=$$($(1)_LAYOUT)/final.v CHECK_DIR=$(BUILD_DIR)/$(1)/own_timing \
               TOP_SPEF_DIR=$(BUILD_DIR)/signoff/pdec_top_$(1)/parasitics
$(1)_POWER := POWER_TOP_DIR=$$($(1)_LAYOUT) OWN_DIR=$(BUILD_DIR)/$(1)/own POWER_LIMITS="$$(ECO_POWER_LIMITS)"

scan-shift-$(1):
	$$(MAKE) scan-shift-top $$($(1)_CHECKS)

flat-timing-$(1):
	$$(MAKE) flat-timing $$($(1)_CHECKS)

clock-tree-$(1):
	$$(MAKE) clock-tree $$($(1)_CHECKS)

own-checks-$(1):
	$$(MAKE) own-checks $$($(1)_POWER)

power-$(1):
	$$(MAKE) power $$($(1)_POWER)

power-units-$(1):
	$$(MAKE) power-units $$($(1)_POWER)

# Four states, on the patched RTL.
reset-check-$(1): $(BUILD_DIR)/$(1)/patched
	$$(RESET_CHECK) --design designs/pdec_top_$(1).json --work $$(SIM_DIR)/reset/$(1)_rtl --model sim/fakeram7_64x256.sv
endef

# Release 1.1: the idle-power ECO on release 1.0's routed top.
$(eval $(call eco_rules,eco,eco/idle_power.patch,$(TOP_LAYOUT),))

# Release 1.2: the APB crossing's core reset mend on release 1.1's routed top. It adds two registers,
# and its logic follows test_mode too, since the new reset synchronizer's output is forced high in test.
$(eval $(call eco_rules,eco2,eco/idle_power.patch eco/core_reset.patch,$(BUILD_DIR)/eco/pdec_top,--prefix eco2 --free test_mode))

ECO_STEPS := scan-shift-eco2 flat-timing-eco2 clock-tree-eco2 reset-check-eco2 own-checks-eco2
