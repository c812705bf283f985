# ---------------------------------------------------------------------
# checks.mk
# Four-state reset and scan shift simulations
# ---------------------------------------------------------------------

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_ROOT     := $(abspath $(dir $(CHECKS_MAKEFILE))/..)
CHECKS_BUILD    := $(CHECKS_ROOT)/build/checks_sim
CHECKS_SIM      := $(CHECKS_ROOT)/checks/sim
CHECKS_FLOW     := $(CHECKS_ROOT)/build/flow
CHECKS_MEMORY   := $(CHECKS_ROOT)/tb/models/fakeregfile_128x64.sv
ASAP7_STDCELL   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

.PHONY: check-sim check-reset check-reset-fails check-scan check-scan-fails

check-sim: check-reset check-reset-fails check-scan check-scan-fails

# =====================================================================
# Cell models
# =====================================================================

# Run-time copy of the kit's RVT models, renamed for LVT and SLVT.
# Timing paths with ifnone are dropped, since Icarus refuses them on edges.
# Flop and latch outputs get 10 ps, because a flop clocked through many
# more buffers than the flop before it would otherwise capture its new
# value in a zero-delay run.
CHECKS_CELLS    := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_KIT      := $(addprefix $(ASAP7_STDCELL)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(CHECKS_CELLS): $(CHECKS_KIT) $(CHECKS_MAKEFILE)
	mkdir -p $(dir $@)
	sed -e '/^\s*ifnone\b/d' -e 's/^\(\s*\)buf (\(Q\|QN\),/\1buf #(0.01) (\2,/' $(CHECKS_KIT) > $@.$$$$.rvt && \
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $@.$$$$.rvt; done > $@.$$$$.tmp && \
	rm $@.$$$$.rvt && mv $@.$$$$.tmp $@

# =====================================================================
# Four-state reset
# =====================================================================

# Icarus refuses the RTL of every level, so the check runs on the
# synthesized netlists that the sign-off reads.
RESET_NETLISTS ?= $(CHECKS_ROOT)/build/rxcm_top/synth.v \
                  $(CHECKS_ROOT)/build/rxcm_bank/synth.v \
                  $(CHECKS_ROOT)/build/rxcm_ingress/synth.v

# reset_sim: work folder, netlists
define reset_sim
	@mkdir -p $(1)
	@for netlist in $(2); do \
	    [ -f $$netlist ] || { echo "FAIL reset check: missing netlist $$netlist"; exit 1; }; \
	    echo "netlist $$netlist $$(date -r $$netlist '+%F %T') $$(sha256sum $$netlist | cut -c1-12)"; \
	done
	cd $(1) && iverilog -g2012 -o reset.vvp -s reset_tb $(CHECKS_SIM)/reset_tb.sv $(2) \
	    $(CHECKS_MEMORY) $(CHECKS_CELLS) > compile.log 2>&1 \
	    || { cat compile.log; echo "FAIL reset check: Icarus compile"; exit 1; }
	cd $(1) && { vvp -n reset.vvp > reset.log 2>&1; true; }
	@grep -E '^(PASS|FAIL|activity|core reset at|register reset at|cr_ready high)' $(1)/reset.log
endef

check-reset: $(CHECKS_CELLS)
	$(call reset_sim,$(CHECKS_BUILD)/reset,$(RESET_NETLISTS))
	@log=$(CHECKS_BUILD)/reset/reset.log; \
	grep -q '^reset check finished' $$log || { echo "FAIL reset check: simulation did not finish"; exit 1; }; \
	! grep -q '^FAIL' $$log && [ $$(grep -c '^PASS' $$log) -eq 3 ]

# The case removes the reset from the register port's flops in a copy of
# the top netlist. It must fail at power-up on reg_ack or reg_error.
RESET_CASE       := $(CHECKS_ROOT)/tests/cases/reset_reg_port_no_reset.sed
RESET_CASE_BUILD := $(CHECKS_BUILD)/reset_case

check-reset-fails: $(CHECKS_CELLS) $(RESET_CASE)
	mkdir -p $(RESET_CASE_BUILD)
	sed -f $(RESET_CASE) $(firstword $(RESET_NETLISTS)) > $(RESET_CASE_BUILD)/top_case.v
	@! cmp -s $(firstword $(RESET_NETLISTS)) $(RESET_CASE_BUILD)/top_case.v \
	    || { echo "FAIL reset case: the case changed nothing in the netlist"; exit 1; }
	$(call reset_sim,$(RESET_CASE_BUILD),$(RESET_CASE_BUILD)/top_case.v $(wordlist 2,9,$(RESET_NETLISTS)))
	@log=$(RESET_CASE_BUILD)/reset.log; \
	grep -q '^reset check finished' $$log || { echo "FAIL reset case: simulation did not finish"; exit 1; }; \
	grep -qE '^FAIL power-up reset: [0-9]+ unknown samples .* first reg_(ack|error) =' $$log \
	    || { echo "FAIL reset case: the check did not fail on the register port's outputs"; exit 1; }; \
	echo "PASS reset case: the check failed on a register port without reset"

# =====================================================================
# Scan shift
# =====================================================================

# Netlists of each level as the flow writes them. The top reads the
# partitions' netlists with its own. The partitions' chains are stitched
# again after the tree, so their report is the restitch's.
SCAN_LEVELS               := rxcm_bank rxcm_ingress rxcm_top
SCAN_NETLIST_rxcm_bank    ?= $(CHECKS_FLOW)/rxcm_bank/final.v
SCAN_NETLIST_rxcm_ingress ?= $(CHECKS_FLOW)/rxcm_ingress/final.v
SCAN_NETLIST_rxcm_top     ?= $(CHECKS_FLOW)/rxcm_top/final.v
SCAN_REPORT_rxcm_bank     ?= $(CHECKS_FLOW)/rxcm_bank/reports/scan_restitch.rpt
SCAN_REPORT_rxcm_ingress  ?= $(CHECKS_FLOW)/rxcm_ingress/reports/scan_restitch.rpt
SCAN_REPORT_rxcm_top      ?= $(CHECKS_FLOW)/rxcm_top/reports/scan_chains.rpt

SCAN_FILES_rxcm_bank      = $(SCAN_NETLIST_rxcm_bank)
SCAN_FILES_rxcm_ingress   = $(SCAN_NETLIST_rxcm_ingress)
SCAN_FILES_rxcm_top       = $(SCAN_NETLIST_rxcm_top) $(SCAN_NETLIST_rxcm_bank) $(SCAN_NETLIST_rxcm_ingress)
SCAN_CHAINS_rxcm_bank     = 4
SCAN_CHAINS_rxcm_ingress  = 4
SCAN_CHAINS_rxcm_top      = 8
SCAN_TRACE_rxcm_top       = --clock 7=reg_clk
SCAN_DEFINES_rxcm_top     = -DSCAN_REG_CLOCK

.PHONY: $(addprefix check-scan-,$(SCAN_LEVELS))

# scan_sim: work folder, level, netlists, chain report
define scan_sim
	@rm -rf $(1) && mkdir -p $(1)
	@cd $(1) && { python3 $(CHECKS_SIM)/scan_trace.py --top $(2) --chains $(SCAN_CHAINS_$(2)) $(SCAN_TRACE_$(2)) \
	    $(addprefix --netlist ,$(3)) --cells $(CHECKS_CELLS) --cells $(CHECKS_MEMORY) --report $(4) \
	    --out chains.txt > trace.log 2>&1; echo $$? > trace.status; cat trace.log; }
	@for netlist in $(3); do [ -f $$netlist ] || exit 1; done
	cd $(1) && iverilog -g2012 -DSCAN_TOP=$(2) -DSCAN_NAME='"$(2)"' -DSCAN_CHAINS=$(SCAN_CHAINS_$(2)) \
	    $(SCAN_DEFINES_$(2)) -o scan.vvp -s scan_tb $(CHECKS_SIM)/scan_tb.sv $(3) $(CHECKS_MEMORY) $(CHECKS_CELLS) \
	    > compile.log 2>&1 || { cat compile.log; echo "FAIL $(2) scan: Icarus compile"; exit 1; }
	cd $(1) && { vvp -n scan.vvp +chains=chains.txt > scan.log 2>&1; true; }
	@grep -E '^(PASS|FAIL|chain|scan shift)' $(1)/scan.log | head -40
endef

# scan_verdict: work folder, level
scan_verdict = grep -q "^scan shift of $(2) finished" $(1)/scan.log \
	    || { echo "FAIL $(2) scan: simulation did not finish"; exit 1; }; \
	[ "$$(cat $(1)/trace.status)" = 0 ] && ! grep -q '^FAIL' $(1)/scan.log \
	    && [ $$(grep -c '^PASS' $(1)/scan.log) -eq $(SCAN_CHAINS_$(2)) ]

check-scan: $(addprefix check-scan-,$(SCAN_LEVELS))

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%: $(CHECKS_CELLS)
	$(call scan_sim,$(CHECKS_BUILD)/scan/$*,$*,$(SCAN_FILES_$*),$(SCAN_REPORT_$*))
	@$(call scan_verdict,$(CHECKS_BUILD)/scan/$*,$*)

# The case ties one flop's SI low in a copy of the bank netlist. The trace
# must find the chain broken at that flop, and the shift must fail on
# that chain only.
SCAN_CASE       := $(CHECKS_ROOT)/tests/cases/scan_broken_si.sed
SCAN_CASE_BUILD := $(CHECKS_BUILD)/scan_case
SCAN_CASE_FLOP  := init_done

check-scan-fails: $(CHECKS_CELLS) $(SCAN_CASE)
	mkdir -p $(SCAN_CASE_BUILD)
	sed -f $(SCAN_CASE) $(SCAN_NETLIST_rxcm_bank) > $(SCAN_CASE_BUILD)/bank_case.v
	@! cmp -s $(SCAN_NETLIST_rxcm_bank) $(SCAN_CASE_BUILD)/bank_case.v \
	    || { echo "FAIL scan case: the case changed nothing in the netlist"; exit 1; }
	$(call scan_sim,$(SCAN_CASE_BUILD)/run,rxcm_bank,$(SCAN_CASE_BUILD)/bank_case.v,$(SCAN_REPORT_rxcm_bank))
	@run=$(SCAN_CASE_BUILD)/run; \
	grep -q '^scan shift of rxcm_bank finished' $$run/scan.log \
	    || { echo "FAIL scan case: simulation did not finish"; exit 1; }; \
	broken=$$(sed -n 's/^FAIL rxcm_bank: chain \([0-9]\) broken .*SI of .*$(SCAN_CASE_FLOP).* tied to constant 0$$/\1/p' $$run/trace.log); \
	[ -n "$$broken" ] || { echo "FAIL scan case: the trace did not find SI of $(SCAN_CASE_FLOP) tied low"; exit 1; }; \
	grep -q "^FAIL rxcm_bank chain $$broken: .* [1-9][0-9]* mismatches" $$run/scan.log \
	    || { echo "FAIL scan case: the shift did not fail on chain $$broken"; exit 1; }; \
	[ $$(grep -c '^PASS rxcm_bank chain' $$run/scan.log) -eq 3 ] \
	    || { echo "FAIL scan case: chains other than $$broken failed too"; exit 1; }; \
	echo "PASS scan case: chain $$broken broken at $(SCAN_CASE_FLOP), seen by the trace and the shift"
