# OWN CHECKS
OWN_DIR := $(BUILD_DIR)/own
POWER_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
POWER_TILE_DIR := $(BUILD_DIR)/layout/pdec_tile
POWER_TOP_DIR := $(BUILD_DIR)/layout/pdec_top

# Each level is read at its newest DEF and newest netlist. A routed DEF has no netlist of its own, so its
# activity comes from the placed netlist, and the cells that routing added take propagated activity.
newest = $(firstword $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)))) $(lastword $(1)))
POWER_TILE_DEF ?= $(call newest,$(addprefix $(POWER_TILE_DIR)/,final.def tile_route.def tile_place.def))
POWER_TILE_NETLIST ?= $(call newest,$(addprefix $(POWER_TILE_DIR)/,final.v tile_place.v))
POWER_TOP_DEF ?= $(call newest,$(addprefix $(POWER_TOP_DIR)/,final.def top_route.def top_place.def))
POWER_TOP_NETLIST ?= $(call newest,$(addprefix $(POWER_TOP_DIR)/,final.v top_place.v))
POWER_TILE_SPEF ?= $(wildcard $(basename $(POWER_TILE_DEF)).spef)
POWER_TOP_SPEF ?= $(wildcard $(basename $(POWER_TOP_DEF)).spef)
POWER_TILE_LEF ?= $(POWER_TILE_DIR)/pdec_tile.lef
POWER_TILE_LIB ?= $(POWER_TILE_DIR)/pdec_tile_typical.lib

.PHONY: activity power power-units sram-idle gating vt utilization own-checks
own-checks: gating vt utilization activity sram-idle power

# ACTIVITY
# The layouts are read as they stand and never remade from here, so they are no prerequisites.
# A stamp of their sizes and times stands in for them and changes only when they do.
ACTIVITY_DIR := $(OWN_DIR)/activity
ACTIVITY := $(ACTIVITY_DIR)/activity.json
ACTIVITY_INPUTS := $(ACTIVITY_DIR)/inputs.txt
ACTIVITY_MODELS := $(ACTIVITY_DIR)/models/cells.v $(ACTIVITY_DIR)/models/clock_gate.v

.PHONY: activity-inputs
$(ACTIVITY_INPUTS): activity-inputs
	mkdir -p $(@D)
	ls -l --time-style=full-iso $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The kit cells are modelled from their Liberty, and the clock gate by the simulation's own latch model.
# The layout's repair may swap a flop to LVT or SLVT, so those sequential cells are added.
ACTIVITY_LIBS := $(SYNTH_LIBS) $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
$(ACTIVITY_DIR)/models/cells.v: $(ACTIVITY_INPUTS) tools/reset_check.py
	mkdir -p $(@D)
	cat $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) > $(@D)/netlists.v
	python3 -c 'import sys; sys.path.insert(0, "tools"); from pathlib import Path; from reset_check import cell_models; \
	    cell_models(Path(sys.argv[1]), sys.argv[2], sys.argv[3])' $(@D) "$(ACTIVITY_LIBS)" $(@D)/netlists.v
	rm $(@D)/netlists.v

$(ACTIVITY_DIR)/models/clock_gate.v: $(ACTIVITY_DIR)/models/cells.v

$(ACTIVITY): $(ACTIVITY_INPUTS) $(ACTIVITY_MODELS) sim/fakeram7_64x256.sv tb/pdec_tb.sv designs/pdec_top.json \
             scripts/activity_tb.sv scripts/activity.py scripts/vcd_window.py scripts/design_files.py
	set -o pipefail; python3 scripts/activity.py --design designs/pdec_top.json --top $(POWER_TOP_NETLIST) \
	    --tile $(POWER_TILE_NETLIST) $(foreach model,$(ACTIVITY_MODELS) sim/fakeram7_64x256.sv,--model $(model)) \
	    --work $(@D) | tee $(@D)/activity.log

activity: $(ACTIVITY)
	@grep -h "^PASS activity\|^FAIL activity" $(ACTIVITY_DIR)/activity.log

# CHECKS
# Release 1.0's limits unless POWER_LIMITS gives others.
POWER_LIMITS ?=
power: $(ACTIVITY)
	python3 scripts/check_power.py --activity $< --tile-def $(POWER_TILE_DEF) --top-def $(POWER_TOP_DEF) \
	    $(if $(POWER_TILE_SPEF),--tile-spef $(POWER_TILE_SPEF)) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
	    --tile-lef $(POWER_TILE_LEF) --tile-lib $(POWER_TILE_LIB) --platform $(POWER_PLATFORM) --work $(OWN_DIR)/power \
	    $(POWER_LIMITS)

# The top's share by unit and by clock branch, in idle and at full load, with the fan-out of the ingress
# word's body. This is a breakdown for reading, not a check.
power-units: $(ACTIVITY)
	python3 scripts/power_units.py --activity $< --top-def $(POWER_TOP_DEF) --top-netlist $(POWER_TOP_NETLIST) \
	    $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) --tile-lef $(POWER_TILE_LEF) --tile-lib $(POWER_TILE_LIB) \
	    --platform $(POWER_PLATFORM) --work $(OWN_DIR)/power_units --run idle --run full \
	    --fanout 'ingress word body=ingress\.head_word\[(\d|\d\d|1\d\d|2[0-3]\d|240)\]\$$_DFFE_PP_'

sram-idle: $(ACTIVITY)
	python3 scripts/check_sram_idle.py --activity $<

gating:
	python3 scripts/check_gating.py --top $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --tile-lef $(POWER_TILE_LEF)

# The DEF holds the cells that routing added, which a placed netlist lacks.
vt:
	python3 scripts/check_vt.py --level pdec_tile=$(POWER_TILE_DEF) --level pdec_top=$(POWER_TOP_DEF) --lef $(POWER_TILE_LEF)

utilization:
	python3 scripts/check_utilization.py --def pdec_tile=$(POWER_TILE_DEF) --def pdec_top=$(POWER_TOP_DEF) --lef $(POWER_TILE_LEF)
