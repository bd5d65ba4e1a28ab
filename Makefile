# Kerikeri-Codec build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/kerikeri.toml
SIGNOFF_CORES ?= 8
# --record for a run that renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test model-test tables unit bench fourstate function ci signoff signoff-scripts picture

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
