# Kerikeri-Codec build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all test model-test bench fourstate ci signoff

all: test

-include flow/flow.mk
