# ---------------------------------------------------------------------
# Makefile
# Build, check and sign off bream-rxcm
# ---------------------------------------------------------------------

SHELL           := /bin/bash
LEVELS          := rxcm_bank rxcm_ingress rxcm_top
BUILD           := build
SIGNOFF_OUT     := $(BUILD)/signoff

.PHONY: help ci check-function check-early model lint handoff signoff own-checks check-chains

help:
	@echo "make ci              what CI runs: function checks, bank placement, early checks, floorplan check"
	@echo "make check-function  signoff lock, design and bench (and mutants) on every level"
	@echo "make check-early     signoff early checks of every level on what CI builds"
	@echo "make model           Murphi model checks of the bank (outside CI)"
	@echo "make lint            Verilator lint of the RTL"
	@echo "make handoff         every level to GDS, and the views for chip integration in build/handoff"
	@echo "make signoff         every level from a clean build to GDS, signoff run and the project's own checks"

# ---------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,mutants

check-function:
	@set -e; for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(FLOW_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$$level.function; \
	done

# Unused signals and parameters are left to the reader: the partitions'
# test_mode reaches only the scan flops that the flow inserts, the picker
# takes the ordering attributes that the final revision uses, and scan
# outputs are stitched in the flow.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY --top-module rxcm_top \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv

# ---------------------------------------------------------------------
# Model checks
# ---------------------------------------------------------------------

model:
	$(MAKE) -C model

# ---------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------

-include flow/flow.mk
-include checks/checks.mk
-include checks/targets.mk

# ---------------------------------------------------------------------
# Early checks
# ---------------------------------------------------------------------

# Constraints and taps of each level, on the bank's CI placement and on
# the netlists of the levels that CI does not place. The top's netlist
# has the partitions as black boxes.
early_input_rxcm_bank    = $(CI_BUILD)/rxcm_bank/5_global_place.odb
early_input_rxcm_ingress = $(CI_BUILD)/rxcm_ingress/1_netlist.v
early_input_rxcm_top     = $(CI_BUILD)/rxcm_top/1_netlist.v

check-early: $(addprefix check-early-,$(LEVELS))

check-early-%:
	$(CI_MAKE) SYNTH_PREREQUISITES_rxcm_top= SYNTH_KEYS_rxcm_top= $(early_input_$*)
	signoff run signoff/$*.toml -j $(FLOW_CORES) --early $(early_input_$*) --out $(SIGNOFF_OUT)/$*.early

# ---------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------

# The three levels' function checks (lock, design, bench, coverage and
# mutants) run side by side with the flow part: the early checks of the
# netlists, the bank's placement with its checks, the target scripts'
# refusal of bad inputs and the bank's early check. Each part has its own
# output folder, since every signoff run empties its folder first. Run
# one after another, they took about 54 minutes.
CI_CORES ?= 4

ci:
	$(MAKE) --no-print-directory -j 4 FLOW_CORES=$(CI_CORES) \
	    $(addprefix ci-function-,$(LEVELS)) ci-flow

ci-function-%:
	mkdir -p $(BUILD)
	signoff run signoff/$*.toml -j $(FLOW_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$*.ci > $(BUILD)/ci-function-$*.log 2>&1 \
	    || { tail -40 $(BUILD)/ci-function-$*.log; false; }
	tail -5 $(BUILD)/ci-function-$*.log

ci-flow:
	$(MAKE) check-early-rxcm_ingress check-early-rxcm_top
	$(MAKE) ci-place-bank
	$(MAKE) ci-floorplan-fails
	$(MAKE) ci-chains-fail
	$(MAKE) ci-drivers-fail
	$(MAKE) targets-fail
	$(MAKE) check-early-rxcm_bank

.PHONY: ci-flow
# ---------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

handoff: gds-bank gds-ingress gds-top views-top
	@set -e; for level in $(LEVELS); do \
	    out=$(HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
	    from=$(FLOW_BUILD)/$$level; \
	    cp $$from/final.gds $$from/final.def $$from/final.spef $$from/final.v $$from/final.sdc $$out/; \
	    cp flow/sdc/$$level.func.sdc flow/sdc/$$level.shift.sdc $$out/; \
	done
	@set -e; for level in $(PARTITIONS); do \
	    cp $(FLOW_BUILD)/$$level/views/$$level.lef $(FLOW_BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	cp $(FLOW_BUILD)/rxcm_top/views/rxcm_top.lef $(FLOW_BUILD)/rxcm_top/views/rxcm_top_*.lib $(HANDOFF)/rxcm_top/
	@ls -R $(HANDOFF)

# ---------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------

# What signoff does not measure: chains and shift, four-state reset,
# utilization, channels, M7 bands, SLVT, IR sum, clocks across levels and
# flat timing, each with the bad input that it must refuse. All run, and
# the target fails if any failed.
check-chains:
	@status=0; for level in $(LEVELS); do \
	    echo "chains of $$level"; \
	    CHECK_DB=$(FLOW_BUILD)/$$level/final.odb $(CHECK_CHAINS) || status=1; \
	done; exit $$status

own-checks:
	@status=0; \
	for target in check-chains ci-chains-fail check-sim targets targets-fail; do \
	    $(MAKE) --no-print-directory $$target || { echo "FAIL: $$target"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# Every level from a clean build, the command in full on each, then the
# project's own checks. A level's failure does not stop the others.
signoff:
	rm -rf $(FLOW_BUILD)
	$(MAKE) handoff
	@status=0; for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(FLOW_CORES) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status
