# Kerikeri-Codec build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/kerikeri.toml
SIGNOFF_CORES ?= 8
# --record for a run that renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test model-test tables unit bench fourstate function ci signoff signoff-scripts picture grt-trials

all: test

# Reference model and its generated tables
model-test:
	$(PYTHON) -m model.selftest

tables:
	$(PYTHON) -m model.tables
	git diff --exit-code rtl/coder_tables.svh rtl/stabilizer_defaults.svh

# Unit benches
unit:
	$(PYTHON) tests/unit/lane/run.py
	$(PYTHON) tests/unit/front/run.py
	$(PYTHON) tests/unit/back/run_benches.py
	$(PYTHON) tests/unit/spi/run.py
	$(PYTHON) tests/unit/chip/run.py

# Chip bench and the four-state check
bench:
	scripts/run_bench.sh

fourstate:
	tests/fourstate/run.sh

# Sign-off's function checks on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_function

# Placement picture of the clocked database, each unit in its own colour
picture:
	mkdir -p build/picture
	PICTURE_DB=build/flow/cts/kerikeri_chip.odb PICTURE_BOXES=build/picture/boxes.txt MACRO_HALO=$(MACRO_HALO) \
	    PACKER_CHANNEL=$(PACKER_CHANNEL) openroad -no_init -no_splash -exit scripts/placement_boxes.tcl
	PICTURE_BOXES=build/picture/boxes.txt PICTURE=runs/placement.png klayout -zz -r scripts/placement_picture.py

# Global-route trials on the clocked database, and the signed database's Metal5 wires over three SRAMs
# (runs/global_route_model.rst). Not part of the flow or of CI.
GRT_TRIAL_DIR = build/grt_trials
GRT_TRIAL_ROWS = 1500 1750 1915 2184 345 480 2600 345 620 1450 985 1710 1950 1180 1220 2100 1180 1220
GRT_TRIAL_ENV = env $(call settings,$(LAYOUT_SETTINGS) SIGNAL_LAYERS PAD_RING) NUM_CORES=2 TRIAL_DB=$(CTS_DB)
GRT_TRIAL = $(GRT_TRIAL_ENV) ROUTE_ADJUSTMENTS="$(SIGNED_ROUTE_ADJUSTMENTS)" openroad -no_init -no_splash -exit scripts/grt_trial.tcl
# The layer adjustments of the signed flow (commit 6c67f4f), and the same with no reserve on Metal4
SIGNED_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15
METAL4_FREE_ADJUSTMENTS = Metal2 0.65 Metal3 0.35 Metal4 0.0 Metal5 0.15
grt-trials:
	@mkdir -p $(GRT_TRIAL_DIR)
	@set -e; for trial in "as_built keep 10 kit signed 0" "no_stacks drop 10 kit signed 0" "as_built_50 keep 50 kit signed 0" \
	                      "no_stacks_50 drop 50 kit signed 0" "kit_metal4_free keep 10 kit free 0" \
	                      "route_view keep 10 metal4_blockages signed 1" "route_view_50 keep 50 metal4_blockages signed 0" \
	                      "route_view_metal4_free keep 10 metal4_blockages free 0" \
	                      "route_view_metal4_free_50 keep 50 metal4_blockages free 0"; do \
	    set -- $$trial; \
	    if [ $$5 = signed ]; then adjustments="$(SIGNED_ROUTE_ADJUSTMENTS)"; else adjustments="$(METAL4_FREE_ADJUSTMENTS)"; fi; \
	    rm -rf $(GRT_TRIAL_DIR)/$$1; \
	    ( $(GRT_TRIAL_ENV) ROUTE_ADJUSTMENTS="$$adjustments" TRIAL_STACKS=$$2 TRIAL_ROUNDS=$$3 TRIAL_ROUTE_VIEW=$$4 TRIAL_MAP=$$6 \
	      TRIAL_PROBE=none TRIAL_OUT=$(GRT_TRIAL_DIR)/$$1 openroad -no_init -no_splash -exit scripts/grt_trial.tcl \
	      > $(GRT_TRIAL_DIR)/$$1.log 2>&1 \
	      && $(PYTHON) scripts/grt_overflow.py --columns --log $(GRT_TRIAL_DIR)/$$1.log $(GRT_TRIAL_DIR)/$$1/congestion.rpt \
	         $(GRT_TRIAL_DIR)/$$1/macros.txt > $(GRT_TRIAL_DIR)/$$1.overflow ) & \
	done; \
	for probe in keep remove R0 R270; do \
	    ( TRIAL_STACKS=keep TRIAL_ROUNDS=0 TRIAL_PROBE=$$probe TRIAL_MOVE_TO="1000 1400" TRIAL_ROWS="$(GRT_TRIAL_ROWS)" \
	      TRIAL_OUT=$(GRT_TRIAL_DIR)/probe_$$probe $(GRT_TRIAL) > $(GRT_TRIAL_DIR)/probe_$$probe.log 2>&1 ) & \
	done; \
	for view in copy no_obstructions no_supply_pins signal_pins_only "obstructions_below Metal4"; do \
	    name=$$(echo $$view | tr ' ' _); \
	    ( TRIAL_STACKS=keep TRIAL_ROUNDS=0 TRIAL_PROBE=keep TRIAL_VIEW="$$view" TRIAL_ROWS="1500 1750 1915" \
	      TRIAL_OUT=$(GRT_TRIAL_DIR)/view_$$name $(GRT_TRIAL) > $(GRT_TRIAL_DIR)/view_$$name.log 2>&1 ) & \
	done; \
	for bar in "metal4_upright Metal4 20 10 24 130" "metal4_across Metal4 20 48 200 52" "metal3_upright Metal3 20 10 24 130" \
	           "metal3_across Metal3 20 48 200 52"; do \
	    set -- $$bar; name=$$1; shift; \
	    ( TRIAL_STACKS=keep TRIAL_ROUNDS=0 TRIAL_PROBE=R0 TRIAL_MOVE_TO="1000 1400" TRIAL_VIEW=bars TRIAL_BARS="$$*" \
	      TRIAL_PROBE_LAYERS="Metal3 Metal4 Metal5" TRIAL_ROWS="1450 1005 1060 1420 1005 1060" \
	      TRIAL_OUT=$(GRT_TRIAL_DIR)/bar_$$name $(GRT_TRIAL) > $(GRT_TRIAL_DIR)/bar_$$name.log 2>&1 ) & \
	done; \
	( TRIAL_STACKS=keep TRIAL_ROUNDS=0 TRIAL_PROBE=keep TRIAL_ROUTE_VIEW=metal4_blockages TRIAL_ROWS="$(GRT_TRIAL_ROWS)" \
	  TRIAL_OUT=$(GRT_TRIAL_DIR)/probe_route_view $(GRT_TRIAL) > $(GRT_TRIAL_DIR)/probe_route_view.log 2>&1 ) & \
	( TRIAL_STACKS=keep TRIAL_ROUNDS=0 TRIAL_PROBE=keep TRIAL_OBSTRUCTION="1000 2182 1100 2186" \
	  TRIAL_ROWS="2184 985 1110" TRIAL_OUT=$(GRT_TRIAL_DIR)/probe_obstruction \
	  $(GRT_TRIAL) > $(GRT_TRIAL_DIR)/probe_obstruction.log 2>&1 ) & \
	( CROSS_DB=$(SIGNED_DB) CROSS_LINES="1811.0 1300 1900 421.2 2100 2800 561.6 2430 2840" \
	  openroad -no_init -no_splash -exit scripts/metal5_crossings.tcl > $(GRT_TRIAL_DIR)/crossings.log 2>&1 ) & \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	NETS_DB=$(CTS_DB) NETS_REPORT=$(GRT_TRIAL_DIR)/as_built/congestion.rpt NETS_BOX="343 2050 616 2850" \
	    NETS_SRAM=u_core.u_wavelet_v.u_even_buffer.u_macro NETS_EAST=608.4 \
	    openroad -no_init -no_splash -exit scripts/crossing_nets.tcl > $(GRT_TRIAL_DIR)/crossing_nets.log 2>&1 || failed=1; \
	grep -h "^metal5_crossings\|^crossing_nets\|^grt_trial: probe\|^grt_trial: the packer\|^sram_route_view" $(GRT_TRIAL_DIR)/crossings.log \
	    $(GRT_TRIAL_DIR)/crossing_nets.log $(GRT_TRIAL_DIR)/probe_*.log $(GRT_TRIAL_DIR)/view_*.log $(GRT_TRIAL_DIR)/bar_*.log || true; \
	$(PYTHON) scripts/grt_vertical_map.py --box 720 900 1880 2280 $(GRT_TRIAL_DIR)/route_view/map.txt || failed=1; \
	$(PYTHON) scripts/guide_metal4_over_srams.py $(GRT_DIR)/$(DESIGN_TOP).guide $(GRT_TRIAL_DIR)/as_built/macros.txt || failed=1; \
	for file in $(GRT_TRIAL_DIR)/*.overflow; do echo "== $$file"; grep -h "^Total\|GRT-0018" $${file%.overflow}.log; \
	    head -n 6 $$file; done; \
	[ $$failed -eq 0 ] || { echo "grt-trials: a trial failed" >&2; exit 1; }

test: model-test tables unit bench fourstate

# Whole sign-off: the flow to GDS, the sign-off command on every check, then the project's own checks of the targets
# that the command does not measure. Every step runs, and the target fails if any of them failed.
# The signed database is the second ECO round's.
SIGNOFF_OUT = build/signoff/kerikeri
CHECKS_OUT = build/checks
signoff: eco-gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D stage=$(notdir $(SIGNED_DIR)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: passed"

signoff-scripts:
	@mkdir -p $(CHECKS_OUT); failed=""; \
	echo "== scan shift simulation on the final netlist"; \
	SCAN_DIR=$(CHECKS_OUT)/scan SCAN_NETLIST=$(SIGNED_DIR)/$(DESIGN_TOP).v SCAN_MAP=$(SCAN_DIR)/chains.tsv \
	    tests/scan/run.sh || failed="$$failed scan-shift"; \
	echo "== stagger groups by flop count"; \
	$(PYTHON) scripts/scan_groups.py $(SCAN_DIR)/chains.tsv || failed="$$failed stagger-share"; \
	echo "== stagger gaps on the final layout"; \
	mkdir -p $(CHECKS_OUT)/stagger; \
	SCAN_DIR=$(CHECKS_OUT)/stagger STAGGER_DB=$(SIGNED_DB) STAGGER_SPEF=$(SIGNED_DIR)/@corner@.final.spef SCAN_MAP=$(SCAN_DIR)/chains.tsv SCAN_THREADS=$(NUM_CORES) \
	    tests/scan/stagger.sh || failed="$$failed stagger-gap"; \
	echo "== hold buffers"; \
	env $(call settings,$(LAYOUT_SETTINGS)) HOLD_DB=$(SIGNED_DB) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl \
	    || failed="$$failed hold-buffers"; \
	echo "== utilization, aspect, keep-outs, pins, orientation, chains and layers"; \
	$(PYTHON) scripts/check_floorplan.py --db $(SIGNED_DB) --config flow/config.mk || failed="$$failed floorplan"; \
	echo "== static IR drop, random-fill shift at 1.25 x"; \
	env $(call settings,$(GDS_SETTINGS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PYTHON) scripts/ir_drop.py --db $(SIGNED_DB) --spef $(SIGNED_DIR)/$(DESIGN_TOP).spef --workload shift --out $(CHECKS_OUT)/ir_shift || failed="$$failed ir-shift"; \
	echo "== TopMetal2 spacing of wide lines"; \
	$(PYTHON) scripts/tm2_spacing.py --gds $(SIGNED_GDS) --topcell $(DESIGN_TOP) --out $(CHECKS_OUT)/tm2 \
	    || failed="$$failed tm2-spacing"; \
	echo "== four-state reset check"; \
	tests/fourstate/run.sh || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed" >&2; exit 1; fi; \
	echo "own checks: passed"

ci: test function ci-flow

-include flow/flow.mk
