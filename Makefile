# ---------------------------------------------------------------------
# Makefile
# Build, check and sign off bream-rxcm
# ---------------------------------------------------------------------

SHELL           := /bin/bash
LEVELS          := rxcm_bank rxcm_ingress rxcm_top
BUILD           := build
SIGNOFF_OUT     := $(BUILD)/signoff

.PHONY: help ci check-function check-early model lint

help:
	@echo "make ci              what CI runs: function checks, bank placement, early checks, floorplan check"
	@echo "make check-function  signoff lock, design and bench (and mutants) on every level"
	@echo "make model           Murphi model checks of the bank (outside CI)"
	@echo "make lint            Verilator lint of the RTL"

# ---------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants

check-function:
	@set -e; for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$$level.function; \
	done

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module rxcm_top \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/models/fakeregfile_128x64.sv

# ---------------------------------------------------------------------
# Model checks
# ---------------------------------------------------------------------

model:
	$(MAKE) -C model

# ---------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------

ci: check-function
