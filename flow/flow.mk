# Kerikeri flow: synthesis to GDS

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
SCAN_DIR = $(FLOW_BUILD)/scan
CTS_DIR = $(FLOW_BUILD)/cts
GRT_DIR = $(FLOW_BUILD)/grt
FINAL_DIR = $(FLOW_BUILD)/final
SCAN_DB = $(SCAN_DIR)/$(DESIGN_TOP).odb
CTS_DB = $(CTS_DIR)/$(DESIGN_TOP).odb
GRT_DB = $(GRT_DIR)/$(DESIGN_TOP).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_TOP).odb
ECO_DIR = $(FLOW_BUILD)/eco
ECO_DB = $(ECO_DIR)/$(DESIGN_TOP).odb
ECO_GDS = $(ECO_DIR)/$(DESIGN_TOP).gds
ECO_MODES_DIR = $(FLOW_BUILD)/eco_modes
ECO_MODES_DB = $(ECO_MODES_DIR)/$(DESIGN_TOP).odb
ECO_SETUP_DIR = $(FLOW_BUILD)/eco_setup
ECO_PORTS_DIR = $(FLOW_BUILD)/eco_ports
SIGNED_DIR = $(ECO_PORTS_DIR)
SIGNED_DB = $(SIGNED_DIR)/$(DESIGN_TOP).odb
SIGNED_GDS = $(SIGNED_DIR)/$(DESIGN_TOP).gds
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds
SCAN_SCRIPT = $(wildcard flow/scan_chains.tcl)
FLOW_SDC = flow/constraints/func.sdc
MODE_SDCS = $(wildcard flow/constraints/*.sdc)
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# The route and ECO stages take ROUTE_CORES threads, also where NUM_CORES is given on the command line; 'private'
# keeps the stages before them at NUM_CORES
$(FINAL_DIR)/stage.hash $(ECO_DIR)/stage.hash $(ECO_MODES_DIR)/stage.hash $(ECO_SETUP_DIR)/stage.hash $(ECO_PORTS_DIR)/stage.hash: private override NUM_CORES = $(ROUTE_CORES)

# Settings that each stage reads, passed to the tools by name
SYNTH_SETTINGS = DESIGN_JSON DESIGN_TOP SLOW_LIBS ABC_SCRIPT ABC_CLOCK_PS ABC_DRIVER ABC_LOAD_FF ADDER_MAP DONT_USE \
                 CLOCK_GATE TIE_HIGH TIE_LOW
LAYOUT_SETTINGS = DESIGN_TOP CORE_MODULE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS CORNERS NUM_CORES FLOW_SDC \
                  REPAIR_DONT_USE WIRE_CAP_SCALE MAX_WIRE_LENGTH \
                  PLATFORM_DIR
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) PAD_TABLE PAD_GAP UTILIZATION ASPECT_RATIO CORE_WIDTH_MIN DIE_SIZE PAD_RING RING_MARGIN MACRO_CHANNEL PACKER_CHANNEL \
                     MACRO_HALO TIE_SEPARATION TIE_FANOUT SIGNAL_LAYERS CONTEXT_STORE_SIDE TURNED_SRAM_STACKS
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_DENSITY SIGNAL_LAYERS MACRO_HALO MACRO_CHANNEL PACKER_CHANNEL
CTS_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS SHIFT_SDC SCAN_DATA_SDC CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
               CTS_BUFFER_DISTANCE CTS_SPLIT_REACH CTS_REPEAT_REACH SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT MAX_UTILIZATION
GRT_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS SCAN_DATA_SDC PAD_RING ROUTE_ADJUSTMENTS DIODE_CELL ROUTE_ROUNDS ROUTE_REPAIR_ROUNDS ANTENNA_ROUNDS SETUP_MARGIN HOLD_MARGIN \
               SRAM_ROUTE_VIEW \
               MAX_UTILIZATION HOLD_BUFFER_PERCENT
ROUTE_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS SCAN_DATA_SDC ROUTE_ADJUSTMENTS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER FILL_CELLS DIODE_CELL \
                 ROUTE_ITERATIONS ROUTE_ANTENNA_ROUNDS
ECO_SETTINGS = $(ROUTE_SETTINGS) SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT MAX_UTILIZATION PAD_RING
ECO_MODES_SETTINGS = $(ECO_SETTINGS) SHIFT_SDC RC_SCALE ECO_MODES ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_PIN_BUFFER ECO_DRIVE_BUFFER MACRO_HALO ECO_SCAN_DELAY_CELL ECO_SCAN_DELAY_ROUNDS ECO_HOLD_MARGIN ECO_HEAD_HOLD_MARGIN SCAN_SIM_CELL_DELAY SCAN_SIM_CLOCK_TO_OUTPUT SCAN_SIM_PERIOD ECO_HEAD_SIM_MARGIN ECO_SETUP_MARGIN ECO_PASSES ECO_SKEW_MARGIN ECO_SKEW_BUFFER ECO_SKEW_STEP ECO_SKEW_ROUNDS ECO_ROUTE_ADJUSTMENTS \
                     TYP_LIBS CLOCK_SLEW_LIMIT_PS ECO_CLOCK_SLEW_PS ECO_CLOCK_BUFFER ECO_CLOCK_ROUNDS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
ECO_PORTS_SETTINGS = ECO_PORT_SKEW_BOUND ECO_PORT_REACH ECO_PORT_WIRE_DELAY ECO_PORT_BUFFER_DELAY ECO_SPLIT_NEAR
GDS_SETTINGS = DESIGN_TOP TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR SRAM_DIR MACROS
settings = $(foreach name,$(1),$(name)='$($(name))')

.PHONY: synth floorplan place scan cts grt route eco eco-modes eco-setup eco-ports gds eco-gds ci-flow FORCE

synth: $(SYNTH_DIR)/stage.hash
floorplan: $(FLOORPLAN_DIR)/stage.hash
place: $(PLACE_DIR)/stage.hash
scan: $(SCAN_DIR)/stage.hash
cts: $(CTS_DIR)/stage.hash
grt: $(GRT_DIR)/stage.hash
route: $(FINAL_DIR)/stage.hash
eco: $(ECO_DIR)/stage.hash
eco-modes: $(ECO_MODES_DIR)/stage.hash
eco-setup: $(ECO_SETUP_DIR)/stage.hash
eco-ports: $(ECO_PORTS_DIR)/stage.hash
gds: $(FINAL_DIR)/gds/stage.hash
eco-gds: $(SIGNED_DIR)/gds/stage.hash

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
	    STAGE_INPUTS="$(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/lane_regions.tcl $(MODE_SDCS)" \
	    STAGE_SETTINGS="$(call settings,$(PLACE_SETTINGS))" \
	    flow/stage.sh place $(PLACE_DIR) -- $(OPENROAD) flow/place.tcl

# Scan stitching, or the placement as it is until the stitching script exists
ifneq ($(SCAN_SCRIPT),)
$(SCAN_DIR)/stage.hash: $(PLACE_DIR)/stage.hash FORCE
	@env $(call settings,$(LAYOUT_SETTINGS)) STAGE_DIR=$(SCAN_DIR) PLACED_DB=$(PLACED_DB) SCAN_DB=$(SCAN_DB) \
	    SCAN_MAP=$(SCAN_DIR)/chains.tsv \
	    STAGE_INPUTS="$(PLACED_DB) flow/setup.tcl $(SCAN_SCRIPT) $(MODE_SDCS)" \
	    STAGE_SETTINGS="$(call settings,$(LAYOUT_SETTINGS))" \
	    flow/stage.sh scan $(SCAN_DIR) -- $(OPENROAD) $(SCAN_SCRIPT)
else
$(SCAN_DIR)/stage.hash: $(PLACE_DIR)/stage.hash FORCE
	@STAGE_INPUTS="$(PLACED_DB)" STAGE_SETTINGS="unstitched" \
	    flow/stage.sh scan $(SCAN_DIR) -- cp $(PLACED_DB) $(SCAN_DB)
endif

# Clock trees, the SDC again with the tree built, setup and hold repair
$(CTS_DIR)/stage.hash: $(SCAN_DIR)/stage.hash FORCE
	@env $(call settings,$(CTS_SETTINGS)) STAGE_DIR=$(CTS_DIR) SCAN_DB=$(SCAN_DB) \
	    STAGE_INPUTS="$(SCAN_DB) flow/setup.tcl flow/tree.sh flow/cts.tcl flow/clock_placement.tcl flow/hold_modes.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(CTS_SETTINGS))" \
	    flow/stage.sh cts $(CTS_DIR) -- flow/tree.sh

# Global route and antenna repair
$(GRT_DIR)/stage.hash: $(CTS_DIR)/stage.hash FORCE
	@env $(call settings,$(GRT_SETTINGS)) STAGE_DIR=$(GRT_DIR) CTS_DB=$(CTS_DB) \
	    STAGE_INPUTS="$(CTS_DB) flow/setup.tcl flow/global_route.tcl flow/sram_route_view.tcl flow/pad_keepout.tcl flow/macro_diodes.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(GRT_SETTINGS))" \
	    flow/stage.sh grt $(GRT_DIR) -- $(OPENROAD) flow/global_route.tcl

# Fill cells, detailed route, the final database
$(FINAL_DIR)/stage.hash: $(GRT_DIR)/stage.hash FORCE
	@env $(call settings,$(ROUTE_SETTINGS)) STAGE_DIR=$(FINAL_DIR) GRT_DB=$(GRT_DB) \
	    STAGE_INPUTS="$(GRT_DB) $(GRT_DIR)/$(DESIGN_TOP).guide flow/setup.tcl flow/route.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(ROUTE_SETTINGS))" \
	    flow/stage.sh route $(FINAL_DIR) -- $(OPENROAD) flow/route.tcl

# ECO on the routed database: extraction in a session of its own, then slew, capacitance, setup and hold repair on
# the extracted wires, only new and resized cells moved, and a new route of what changed
$(ECO_DIR)/stage.hash: $(FINAL_DIR)/stage.hash FORCE
	@env $(call settings,$(ECO_SETTINGS)) STAGE_DIR=$(ECO_DIR) FINAL_DB=$(FINAL_DB) FINAL_DIR=$(FINAL_DIR) \
	    STAGE_INPUTS="$(FINAL_DB) flow/setup.tcl flow/eco.sh flow/eco_extract.tcl flow/eco.tcl flow/pad_keepout.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(ECO_SETTINGS))" \
	    flow/stage.sh eco $(ECO_DIR) -- flow/eco.sh

# Second ECO round on the first's extracted wires: repair in every mode with its own constraints, then route what
# changed
$(ECO_MODES_DIR)/stage.hash: $(ECO_DIR)/stage.hash FORCE
	@env $(call settings,$(ECO_MODES_SETTINGS)) STAGE_DIR=$(ECO_MODES_DIR) ECO_DB=$(ECO_DB) \
	    ECO_SPEF=$(ECO_DIR)/$(DESIGN_TOP).spef \
	    STAGE_INPUTS="$(ECO_DB) $(ECO_DIR)/$(DESIGN_TOP).spef flow/setup.tcl flow/eco_modes.sh flow/eco_clock.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/pad_keepout.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(ECO_MODES_SETTINGS))" \
	    flow/stage.sh eco-modes $(ECO_MODES_DIR) -- flow/eco_modes.sh

# Setup ECO on the second round's extracted wires: buffer the slow drivers on the paths under the setup margin,
# size, repair hold and route what changed
$(ECO_SETUP_DIR)/stage.hash: $(ECO_MODES_DIR)/stage.hash FORCE
	@env $(call settings,$(ECO_MODES_SETTINGS) ECO_SETUP_SLEW) STAGE_DIR=$(ECO_SETUP_DIR) ECO_DB=$(ECO_MODES_DB) \
	    ECO_SPEF=$(ECO_MODES_DIR)/$(DESIGN_TOP).spef \
	    STAGE_INPUTS="$(ECO_MODES_DB) $(ECO_MODES_DIR)/$(DESIGN_TOP).spef flow/setup.tcl flow/eco_setup.sh flow/eco_clock.tcl flow/eco_setup.tcl flow/eco_route.tcl flow/pad_keepout.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(ECO_MODES_SETTINGS) ECO_SETUP_SLEW)" \
	    flow/stage.sh eco-setup $(ECO_SETUP_DIR) -- flow/eco_setup.sh

# Port-register ECO on the setup ECO's extracted wires: give each chain head whose clock comes late against the mean
# of the heads and tails in shift its clock from a copy of a buffer up its branch, and route what changed
$(ECO_PORTS_DIR)/stage.hash: $(ECO_SETUP_DIR)/stage.hash FORCE
	@env $(call settings,$(ECO_MODES_SETTINGS) $(ECO_PORTS_SETTINGS)) STAGE_DIR=$(ECO_PORTS_DIR) \
	    ECO_DB=$(ECO_SETUP_DIR)/$(DESIGN_TOP).odb ECO_SPEF_DIR=$(ECO_SETUP_DIR) \
	    STAGE_INPUTS="$(ECO_SETUP_DIR)/$(DESIGN_TOP).odb $(ECO_SETUP_DIR)/slow.final.spef $(ECO_SETUP_DIR)/fast.final.spef flow/setup.tcl flow/eco_ports.sh flow/eco_ports.tcl flow/eco_route.tcl flow/pad_keepout.tcl $(MODE_SDCS) $(SCAN_DATA_SDC)" \
	    STAGE_SETTINGS="$(call settings,$(ECO_MODES_SETTINGS) $(ECO_PORTS_SETTINGS))" \
	    flow/stage.sh eco-ports $(ECO_PORTS_DIR) -- flow/eco_ports.sh

# Stream, seal ring and fill of the port-register ECO's database, which is signed off, and the layout picture
$(SIGNED_DIR)/gds/stage.hash: $(SIGNED_DIR)/stage.hash FORCE
	@env $(call settings,$(GDS_SETTINGS)) STAGE_DIR=$(SIGNED_DIR) FINAL_DEF=$(SIGNED_DIR)/$(DESIGN_TOP).def \
	    FINAL_GDS=$(SIGNED_GDS) PICTURE=runs/layout.png \
	    STAGE_INPUTS="$(SIGNED_DIR)/$(DESIGN_TOP).def flow/gds.sh flow/stream.py flow/activ_fill.py flow/metal_fill.py flow/fill_merge.py flow/picture.py" \
	    STAGE_SETTINGS="$(call settings,$(GDS_SETTINGS))" \
	    flow/stage.sh gds $(SIGNED_DIR)/gds -- flow/gds.sh

# Stream, seal ring and density fill of the routed database
$(FINAL_DIR)/gds/stage.hash: $(FINAL_DIR)/stage.hash FORCE
	@env $(call settings,$(GDS_SETTINGS)) STAGE_DIR=$(FINAL_DIR) FINAL_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def \
	    FINAL_GDS=$(FINAL_GDS) PICTURE=$(FINAL_DIR)/layout.png \
	    STAGE_INPUTS="$(FINAL_DIR)/$(DESIGN_TOP).def flow/gds.sh flow/stream.py flow/activ_fill.py flow/metal_fill.py flow/fill_merge.py flow/picture.py" \
	    STAGE_SETTINGS="$(call settings,$(GDS_SETTINGS))" \
	    flow/stage.sh gds $(FINAL_DIR)/gds -- flow/gds.sh

# CI: the flow through global placement and scan stitching, the early sign-off and the floorplan check on the stitched
# database, which must also fail on a turned macro. Every step runs, and the target fails if any of them failed.
ci-flow: scan
	@failed=""; \
	signoff run signoff/kerikeri.toml -j $(NUM_CORES) --early $(SCAN_DB) --out $(FLOW_BUILD)/signoff_early \
	    || failed="$$failed early-signoff"; \
	$(PYTHON) scripts/check_floorplan.py --db $(SCAN_DB) --config flow/config.mk || failed="$$failed check_floorplan"; \
	echo "check_floorplan: the context store turned to R270 must fail"; \
	if $(PYTHON) scripts/check_floorplan.py --db $(SCAN_DB) --config flow/config.mk --orient '*context_store*' R270 \
	        > $(FLOW_BUILD)/check_floorplan_turned.log 2>&1; then \
	    failed="$$failed turned-macro"; \
	else \
	    grep "FAIL orientation" $(FLOW_BUILD)/check_floorplan_turned.log || failed="$$failed turned-macro"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed" >&2; exit 1; fi; \
	echo "ci-flow: passed"

FORCE:

# Hand-off views of the signed database: GDS, LEF, Liberty and SPEF for each corner, netlist and the constraints of every mode
HANDOFF_DIR = build/handoff
HANDOFF_SETTINGS = $(LAYOUT_SETTINGS) TYP_LIBS SCAN_DATA_SDC
.PHONY: handoff
handoff: eco-gds
	@mkdir -p $(HANDOFF_DIR)
	@for corner in slow typ fast; do \
	    echo "handoff: $$corner corner, log in $(HANDOFF_DIR)/$$corner.log"; \
	    env $(call settings,$(HANDOFF_SETTINGS)) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	        FINAL_DB=$(SIGNED_DB) STAGE_DIR=$(HANDOFF_DIR) \
	        $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/$$corner.log; echo "handoff: $$corner corner failed" >&2; exit 1; }; \
	done
	@cp $(SIGNED_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(HANDOFF_DIR)/flow/constraints/test
	@cp flow/constraints/*.sdc $(HANDOFF_DIR)/flow/constraints/
	@cp flow/constraints/test/*.sdc $(HANDOFF_DIR)/flow/constraints/test/
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/flow/constraints $(HANDOFF_DIR)/flow/constraints/test
	@echo "handoff: reading the views back, log in $(HANDOFF_DIR)/read_back.log"
	@{ $(PYTHON) scripts/read_handoff.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --def $(SIGNED_DIR)/$(DESIGN_TOP).def \
	    && env $(call settings,$(HANDOFF_SETTINGS)) HANDOFF_DIR=$(HANDOFF_DIR) \
	        openroad -no_init -no_splash -exit scripts/read_handoff.tcl; } > $(HANDOFF_DIR)/read_back.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_DIR)/read_back.log; echo "handoff: read-back failed" >&2; exit 1; }
	@grep -E "^(PASS|FAIL)|read-back" $(HANDOFF_DIR)/read_back.log
