#!/usr/bin/env bash
# Kerikeri ECO stage: extract the routed database, then repair on the extracted wires and route what changed
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
"${openroad[@]}" flow/eco_extract.tcl
"${openroad[@]}" flow/eco.tcl
