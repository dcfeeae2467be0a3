# OWN CHECKS
# Scan shift, flat timing and the clock tree, each on the newest netlist of each level.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_LAYOUT ?= $(BUILD_DIR)/layout/pdec_tile
TOP_LAYOUT ?= $(BUILD_DIR)/layout/pdec_top
TOP_SDC ?= constraints/pdec_top.sdc
CHECK_DIR := $(BUILD_DIR)/own_timing
CHECK_PNR := laypnr -no_init -no_splash -threads 4 -exit

newest = $(firstword $(shell ls -t $(wildcard $(1)) 2> /dev/null))
CHECK_TILE_NETLIST ?= $(call newest,$(TILE_LAYOUT)/final.v $(TILE_LAYOUT)/tile_place.v)
CHECK_TOP_NETLIST ?= $(call newest,$(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/top_place.v)

# Sign-off writes each level's parasitics as SS.spef and FF.spef. Both are always handed to the scripts,
# and scripts/read_flat.tcl fails a routed level whose SPEF is missing or older than its netlist.
TILE_SPEF_DIR ?= $(BUILD_DIR)/signoff/pdec_tile/parasitics
TOP_SPEF_DIR ?= $(BUILD_DIR)/signoff/pdec_top/parasitics

# Clocks are propagated once the top is routed. Before that the top has no tree, and the tile's tree
# alone would skew every path across its edge.
CHECK_CLOCKS ?= $(if $(filter %/final.v,$(CHECK_TOP_NETLIST)),propagated,ideal)

.PHONY: scan-shift scan-shift-tile scan-shift-top flat-timing clock-tree

# SCAN SHIFT
# Verilator starts from random two-state values, and poppy from X in four states.
SCAN_SHIFT := python3 scripts/scan_shift.py --settings flow/settings.tcl --platform $(PLATFORM_DIR)
FOUR_STATE := --command 'poppy sim -f {files} --top {top} --threads 4 --cache cache'
SCAN_TOP_FILES = --design designs/pdec_top.json --netlist "$(CHECK_TOP_NETLIST)" --tile-netlist "$(CHECK_TILE_NETLIST)" \
                 --macro-model sim/fakeram7_64x256.sv

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) --design designs/pdec_tile.json --netlist "$(CHECK_TILE_NETLIST)" --work $(CHECK_DIR)/scan_tile_four_state $(FOUR_STATE)
	$(SCAN_SHIFT) --design designs/pdec_tile.json --netlist "$(CHECK_TILE_NETLIST)" --work $(CHECK_DIR)/scan_tile

scan-shift-top:
	$(SCAN_SHIFT) $(SCAN_TOP_FILES) --work $(CHECK_DIR)/scan_top_four_state $(FOUR_STATE)
	$(SCAN_SHIFT) $(SCAN_TOP_FILES) --work $(CHECK_DIR)/scan_top

# FLAT TIMING
# check_run: log, script, corner, mode, clocks, check
define check_run
	mkdir -p $(dir $(1)); \
	code=$$([ $(3) = slow ] && echo SS || echo FF); \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(dir $(1)) DESIGN=pdec_top SDC=$(TOP_SDC) \
	    TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    TILE_SPEF=$(TILE_SPEF_DIR)/$$code.spef TOP_SPEF=$(TOP_SPEF_DIR)/$$code.spef \
	    CORNER=$(3) SIGNOFF_MODE=$(4) CLOCKS=$(5) $(CHECK_PNR) $(2) > $(1) 2>&1; \
	result=$$?; \
	grep -h "^  \|^PASS\|^FAIL" $(1); \
	grep -q "^PASS\|^FAIL" $(1) || { tail -5 $(1); echo "FAIL $(6) $(3) $(4): the run stopped, log in $(1)"; result=1; }
endef

flat-timing:
	@failed=0; \
	for corner in slow fast; do for mode in func scan_shift; do \
	    $(call check_run,$(CHECK_DIR)/flat/$${corner}_$${mode}.log,scripts/flat_timing.tcl,$$corner,$$mode,$(CHECK_CLOCKS),flat-timing); \
	    [ $$result -eq 0 ] || failed=1; \
	done; done; \
	exit $$failed

# CLOCK TREE
clock-tree:
	@failed=0; \
	for corner in slow fast; do \
	    $(call check_run,$(CHECK_DIR)/clock/$${corner}_func.log,scripts/clock_tree.tcl,$$corner,func,propagated,clock-tree); \
	    [ $$result -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# LAYOUT CELLS
# The top's added cells by class, unit and net kind, from its stage databases.
.PHONY: layout-cells
layout-cells:
	@mkdir -p $(CHECK_DIR)
	@LAYOUT_DIR=$(TOP_LAYOUT) CELLS_REPORT=$(CHECK_DIR)/layout_cells.tsv $(CHECK_PNR) scripts/layout_cells.tcl \
	    > $(CHECK_DIR)/layout_cells.log 2>&1 || { tail -5 $(CHECK_DIR)/layout_cells.log; echo "FAIL layout-cells: log in $(CHECK_DIR)/layout_cells.log"; exit 1; }
	@grep -v "^read \|generated-by" $(CHECK_DIR)/layout_cells.log

# HAND-OFF CONSTRAINTS
# The plain SDC of each handed-off level and mode, read alone, against the project's route with the sign-off
# helper, at SS on the level's final netlist and the SPEF of its layout. HANDOFF_SDC_DIR reads the SDCs
# from another folder.
SDC_MODES ?= func scan_shift
SDC_CHECK_DIR := $(CHECK_DIR)/handoff_sdc
.PHONY: handoff-sdc-check

# sdc_check_run: route, SDC
define sdc_check_run
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(SDC_CHECK_DIR) DESIGN=$$level MODE=$$mode CORNER=slow ROUTE=$(1) \
	    NETLIST=$$from/final.v SPEF=$$from/$$level.spef TILE_LIB=$$tile_lib SDC=$(2) FIGURES=$$figures \
	    $(CHECK_PNR) scripts/handoff_sdc_check.tcl > $(SDC_CHECK_DIR)/$${level}_$${mode}_$(1).log 2>&1
endef

handoff-sdc-check:
	@mkdir -p $(SDC_CHECK_DIR); failed=0; \
	tile_from=$(patsubst pdec_tile=%,%,$(filter pdec_tile=%,$(HANDOFF_FROM))); \
	for pair in $(HANDOFF_FROM); do \
	    level=$${pair%%=*}; from=$${pair#*=}; \
	    tile_lib=; [ $$level = pdec_tile ] || tile_lib=$$tile_from/pdec_tile_slow.lib; \
	    for mode in $(SDC_MODES); do \
	        figures=$(SDC_CHECK_DIR)/$${level}_$${mode}.tsv; rm -f $$figures; \
	        $(call sdc_check_run,flow,constraints/$$level.sdc) \
	            || { tail -5 $(SDC_CHECK_DIR)/$${level}_$${mode}_flow.log; \
	                 echo "FAIL handoff-sdc $$level $$mode: the project's route stopped"; failed=1; continue; }; \
	        $(call sdc_check_run,plain,$(or $(HANDOFF_SDC_DIR),$$from)/$$level.$$mode.sdc); \
	        result=$$?; log=$(SDC_CHECK_DIR)/$${level}_$${mode}_plain.log; \
	        grep -h "^PASS\|^FAIL" $$log; \
	        grep -q "^\(PASS\|FAIL\) handoff-sdc $$level $$mode:" $$log \
	            || { tail -5 $$log; echo "FAIL handoff-sdc $$level $$mode: the plain read stopped"; result=1; }; \
	        [ $$result -eq 0 ] || failed=1; \
	    done; \
	done; \
	exit $$failed
