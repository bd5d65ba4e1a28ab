# Kerikeri flow: synthesis, floorplan and global placement

include flow/config.mk

PYTHON ?= python3

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
DESIGN_INCLUDES := $(foreach folder,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc']))"),\
                     $(wildcard $(folder)/*.svh $(folder)/*.vh))
SYNTH_DIR = $(FLOW_BUILD)/synth
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
PLACED_DB = $(PLACE_DIR)/$(DESIGN_TOP).odb
FLOW_SDC = flow/constraints/func.sdc
MODE_SDCS = $(wildcard flow/constraints/*.sdc)
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Settings that each stage reads, passed to the tools by name
SYNTH_SETTINGS = DESIGN_JSON DESIGN_TOP SLOW_LIBS ABC_SCRIPT ABC_CLOCK_PS ABC_DRIVER ABC_LOAD_FF ADDER_MAP DONT_USE \
                 CLOCK_GATE TIE_HIGH TIE_LOW
LAYOUT_SETTINGS = DESIGN_TOP CORE_MODULE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS CORNERS NUM_CORES FLOW_SDC \
                  PLATFORM_DIR
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) PAD_TABLE PAD_GAP UTILIZATION ASPECT_RATIO CORE_WIDTH_MIN PAD_RING RING_MARGIN MACRO_CHANNEL \
                     MACRO_HALO TIE_SEPARATION TIE_FANOUT SIGNAL_LAYERS
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY SIGNAL_LAYERS
settings = $(foreach name,$(1),$(name)='$($(name))')

.PHONY: synth floorplan place ci-flow FORCE

synth: $(SYNTH_DIR)/stage.hash
floorplan: $(FLOORPLAN_DIR)/stage.hash
place: $(PLACE_DIR)/stage.hash

# Synthesis
$(SYNTH_DIR)/stage.hash: FORCE
	@env $(call settings,$(SYNTH_SETTINGS)) STAGE_DIR=$(SYNTH_DIR) SCAN_MAP=flow/scan_map.v \
	    STAGE_INPUTS="$(DESIGN_JSON) $(DESIGN_FILES) $(DESIGN_INCLUDES) flow/synth.tcl flow/scan_map.v" \
	    STAGE_SETTINGS="$(call settings,$(SYNTH_SETTINGS))" \
	    flow/stage.sh synth $(SYNTH_DIR) -- yosys -c flow/synth.tcl

# Floorplan: pad ring, macros, power grid
$(FLOORPLAN_DIR)/stage.hash: $(SYNTH_DIR)/stage.hash FORCE
	@env $(call settings,$(FLOORPLAN_SETTINGS)) STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(NETLIST) \
	    STAGE_INPUTS="$(NETLIST) $(PAD_TABLE) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_pins.tcl flow/pdn.tcl $(MODE_SDCS)" \
	    STAGE_SETTINGS="$(call settings,$(FLOORPLAN_SETTINGS))" \
	    flow/stage.sh floorplan $(FLOORPLAN_DIR) -- $(OPENROAD) flow/floorplan.tcl

# Global placement
$(PLACE_DIR)/stage.hash: $(FLOORPLAN_DIR)/stage.hash FORCE
	@env $(call settings,$(PLACE_SETTINGS)) STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	    STAGE_INPUTS="$(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl $(MODE_SDCS)" \
	    STAGE_SETTINGS="$(call settings,$(PLACE_SETTINGS))" \
	    flow/stage.sh place $(PLACE_DIR) -- $(OPENROAD) flow/place.tcl

# CI: the flow through global placement, the early sign-off and the floorplan check, which must also fail on a turned
# macro. Every step runs, and the target fails if any of them failed.
ci-flow: place
	@failed=""; \
	signoff run signoff/kerikeri.toml -j $(NUM_CORES) --early $(PLACED_DB) --out $(FLOW_BUILD)/signoff_early \
	    || failed="$$failed early-signoff"; \
	$(PYTHON) scripts/check_floorplan.py --db $(PLACED_DB) --config flow/config.mk || failed="$$failed check_floorplan"; \
	echo "check_floorplan: the context store turned to R270 must fail"; \
	if $(PYTHON) scripts/check_floorplan.py --db $(PLACED_DB) --config flow/config.mk --orient '*context_store*' R270 \
	        > $(FLOW_BUILD)/check_floorplan_turned.log 2>&1; then \
	    failed="$$failed turned-macro"; \
	else \
	    grep "FAIL orientation" $(FLOW_BUILD)/check_floorplan_turned.log || failed="$$failed turned-macro"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed" >&2; exit 1; fi; \
	echo "ci-flow: passed"

FORCE:
