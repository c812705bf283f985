# ---------------------------------------------------------------------
# Makefile
# Murphi model checks of the bank
# ---------------------------------------------------------------------

SHELL       := /bin/bash
OUT         := ../build/model
RUMUR       := rumur
CC          := cc
CFLAGS      := -O2 -mcx16
THREADS     := 4
TIME_LIMIT  := 300

OPTIONS_bank_protocol       := --deadlock-detection off
OPTIONS_bank_pipeline       := --deadlock-detection stuttering
OPTIONS_bank_pipeline_late  := --deadlock-detection stuttering
OPTIONS_bank_pipeline_drain := --deadlock-detection stuttering

# Variants of the pipeline model: the ready bits one cycle later, and the
# drain check without stalls on out_
EDIT_bank_pipeline_late     := s/^\(  PICK_DELAY *: \)2;/\13;/
EDIT_bank_pipeline_drain    := s/^\(  STALLS *: \)1;/\10;/; s/^\(  DRAIN *: \)0;/\11;/
WANT_bank_pipeline_late     := PICK_DELAY *: 3;
WANT_bank_pipeline_drain    := DRAIN *: 1;

source       = $(if $(findstring bank_pipeline,$(1)),bank_pipeline.m,bank_protocol.m)

# Fault variants run on one thread, so that the search is breadth-first
# and the trace is the shortest.
threads      = $(if $(filter .0,$(suffix $(1))),$(THREADS),1)

# model.fault
CHECKS      := bank_protocol.0 bank_pipeline.0 bank_pipeline_late.0 bank_pipeline_drain.0
FAULTS      := bank_protocol.1 \
               bank_pipeline.1 bank_pipeline.2 bank_pipeline.3 \
               bank_pipeline.4 bank_pipeline.5 bank_pipeline.6

.PHONY: all fault clean
.SECONDARY:
.SECONDEXPANSION:

all: $(addprefix check-,$(CHECKS))

fault: $(addprefix fault-,$(FAULTS))

# ---------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------

$(OUT):
	mkdir -p $@

$(OUT)/%.m: $$(call source,$$*) | $(OUT)
	sed 's/^\(  FAULT *: \)0;/\1$(subst .,,$(suffix $*));/; $(EDIT_$(basename $*))' $< > $@
	grep -q '^  FAULT *: $(subst .,,$(suffix $*));' $@
	grep -q '^  $(or $(WANT_$(basename $*)),FAULT *: $(subst .,,$(suffix $*));)' $@

$(OUT)/%.c: $(OUT)/%.m
	command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --threads $(call threads,$*) $(OPTIONS_$(basename $*)) --output $@ $<

$(OUT)/%.exe: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

# A run passes only when the verifier ends and says so.
check-%: $(OUT)/%.exe
	@status=0; /usr/bin/time -f '%e' -o $(OUT)/$*.time \
	    timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	    grep -A 2 'error trace for' $(OUT)/$*.log; \
	    echo "FAIL $* (exit $$status, log $(OUT)/$*.log)"; exit 1; \
	fi; \
	echo "PASS $* $$(grep -E '^[[:space:]]+[0-9]+ states' $(OUT)/$*.log | xargs) wall $$(tail -n 1 $(OUT)/$*.time) s"

# A planted fault is caught only when the verifier prints an error trace.
fault-%: $(OUT)/%.exe
	@status=0; timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error trace for' $(OUT)/$*.log; then \
	    echo "CAUGHT $* after $$(grep -c '^Rule' $(OUT)/$*.log) steps:$$(grep -A 2 'error trace for' $(OUT)/$*.log | tail -n 1)"; \
	else \
	    echo "MISSED $* (exit $$status, log $(OUT)/$*.log)"; exit 1; \
	fi

clean:
	rm -rf $(OUT)
