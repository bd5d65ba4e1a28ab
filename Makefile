# Kerikeri-Codec build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/kerikeri.toml
SIGNOFF_CORES ?= 8

.PHONY: all test model-test tables unit bench fourstate function ci signoff picture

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff_function

# Placement picture of the clocked database, for the README
picture:
	mkdir -p build/picture
	PICTURE_DB=build/flow/cts/kerikeri_chip.odb PICTURE_BOXES=build/picture/boxes.txt openroad -no_init -no_splash -exit scripts/placement_boxes.tcl
	PICTURE_BOXES=build/picture/boxes.txt PICTURE=runs/placement.png klayout -zz -r scripts/placement_picture.py

test: model-test tables unit bench fourstate

ci: test function ci-flow

-include flow/flow.mk
