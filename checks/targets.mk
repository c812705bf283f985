# ---------------------------------------------------------------------
# targets.mk
# Physical and timing targets that sign-off does not measure
# ---------------------------------------------------------------------

TARGETS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME       ?= /opt/orfs/flow
OPENROAD        ?= openroad
STA             ?= sta
PYTHON          ?= python3

# =====================================================================
# Inputs
# =====================================================================

# The checks judge the final databases and netlists by default. While the
# flow stops earlier, TARGET_STAGE=6_detail_place judges the placed top,
# and the netlist and parasitics files can be pointed elsewhere.
TARGET_FLOW     ?= $(TARGETS_ROOT)/build/flow
TARGET_OUT      ?= $(TARGETS_ROOT)/build/targets
TARGET_STAGE    ?= final
TARGET_REVISION ?= base
SIGNOFF_REPORTS ?= $(TARGETS_ROOT)/build/signoff
TARGET_LEVELS   := rxcm_bank rxcm_ingress rxcm_top
TARGET_CORNERS  := slow fast
TARGET_MODES    := func shift

TARGET_DB_rxcm_top       ?= $(TARGET_FLOW)/rxcm_top/$(TARGET_STAGE).odb
TOP_ABSTRACT             ?= $(TARGET_FLOW)/rxcm_top/views/rxcm_top.lef
TARGET_ROUTED            ?= $(if $(filter final 9_route,$(TARGET_STAGE)),1,0)
TARGET_CLOCKS            ?= $(if $(filter final 7_cts 8_global_route 9_route,$(TARGET_STAGE)),propagated,ideal)

# One netlist a level, and one parasitics file a level and corner.
TARGET_NETLIST_rxcm_bank    ?= $(TARGET_FLOW)/rxcm_bank/final.v
TARGET_NETLIST_rxcm_ingress ?= $(TARGET_FLOW)/rxcm_ingress/final.v
TARGET_NETLIST_rxcm_top     ?= $(TARGET_FLOW)/rxcm_top/final.v
$(foreach level,$(TARGET_LEVELS),$(foreach corner,$(TARGET_CORNERS), \
  $(eval TARGET_SPEF_$(level)_$(corner) ?= $(TARGET_FLOW)/$(level)/final.spef)))

TARGET_CASES    := $(TARGETS_ROOT)/tests/cases
TARGET_SCRIPTS  := $(TARGETS_ROOT)/scripts
TARGET_OPENROAD  = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 1
TARGET_STA       = FLOW_HOME=$(FLOW_HOME) $(STA) -no_init -no_splash -exit -threads 1

.PHONY: targets targets-fail
TARGET_CHECKS := utilization channels bands slvt ir clocks flat ports

# Every check runs, and the failed ones are listed at the end.
targets:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  echo "== targets-$$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets: failed:$$failed"; exit 1; fi; \
	echo "targets: every check passed"

targets-fail:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-fail-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets-fail: wrong outcome on:$$failed"; exit 1; fi; \
	echo "targets-fail: every check refused its bad input"

# expect_failure: log, command, quoted messages that the log must hold
define expect_failure
	@mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; \
	grep -E "^(FAIL|pass|note|check_|flat_timing)|  FAIL$$" $(1); \
	if [ $$status -eq 0 ]; then echo "FAIL $@: the check passed a bad input, see $(1)"; exit 1; fi; \
	for message in $(3); do \
	  grep -qF -- "$$message" $(1) || { echo "FAIL $@: no '$$message' in $(1)"; exit 1; }; \
	done; \
	echo "PASS $@: the check refused its bad input for the expected reason"
endef

# read_case: DEF, extra LEF, database
read_case = mkdir -p $(dir $(strip $(3))) && CASE_DEF=$(strip $(1)) CASE_LEF=$(strip $(2)) CASE_DB=$(strip $(3)) \
  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/read_case.tcl > $(strip $(3:.odb=.read.log)) 2>&1 \
  || { tail -5 $(strip $(3:.odb=.read.log)); false; }

# =====================================================================
# Partition utilization, at global placement
# =====================================================================

# The floorplan check measures it; this target judges only its
# utilization line, on the full placement of each partition.
.PHONY: targets-utilization targets-fail-utilization
targets-utilization:
	@status=0; for level in rxcm_bank rxcm_ingress; do \
	  log=$(TARGET_OUT)/utilization_$$level.log; mkdir -p $(TARGET_OUT); \
	  CHECK_DB=$(TARGET_FLOW)/$$level/5_global_place.odb \
	  CHECK_SETTINGS=$(TARGETS_ROOT)/flow/$$level/settings.tcl CHECK_REVISION=$(TARGET_REVISION) \
	    $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_floorplan.tcl > $$log 2>&1; \
	  grep -E "^(check_floorplan: rxcm|FAIL (CHECK|utilization)|pass utilization)" $$log; \
	  if ! grep -q "^pass utilization" $$log || grep -qE "^FAIL (CHECK|utilization)" $$log; then status=1; fi; \
	done; exit $$status

targets-fail-utilization:
	@$(call read_case,$(TARGET_CASES)/target_utilization.def,,$(TARGET_OUT)/cases/target_utilization.odb)
	$(call expect_failure,$(TARGET_OUT)/cases/target_utilization_base.log, \
	  CHECK_DB=$(TARGET_OUT)/cases/target_utilization.odb \
	  CHECK_SETTINGS=$(TARGETS_ROOT)/flow/rxcm_bank/settings.tcl CHECK_REVISION=base \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_floorplan.tcl, \
	  "FAIL utilization: 70.0%" "target 50.0% within 2.0 points")
	$(call expect_failure,$(TARGET_OUT)/cases/target_utilization_final.log, \
	  CHECK_DB=$(TARGET_OUT)/cases/target_utilization.odb \
	  CHECK_SETTINGS=$(TARGETS_ROOT)/flow/rxcm_bank/settings.tcl CHECK_REVISION=final \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_floorplan.tcl, \
	  "FAIL utilization: 70.0%" "at most 57%")

# =====================================================================
# Top channels
# =====================================================================

.PHONY: targets-channels targets-fail-channels
targets-channels:
	CHECK_DB=$(TARGET_DB_rxcm_top) $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_channels.tcl

targets-fail-channels:
	@$(call read_case,$(TARGET_CASES)/target_channels.def,$(TARGET_CASES)/target_partitions.lef, \
	  $(TARGET_OUT)/cases/target_channels.odb)
	$(call expect_failure,$(TARGET_OUT)/cases/target_channels.log, \
	  CHECK_DB=$(TARGET_OUT)/cases/target_channels.odb $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_channels.tcl, \
	  "FAIL widest channel 15.000 um")

# =====================================================================
# M7 tracks kept for the chip
# =====================================================================

.PHONY: targets-bands targets-fail-bands
targets-bands:
	CHECK_DB=$(TARGET_DB_rxcm_top) CHECK_ROUTED=$(TARGET_ROUTED) CHECK_ABSTRACT=$(wildcard $(TOP_ABSTRACT)) \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_m7_bands.tcl

targets-fail-bands:
	@$(call read_case,$(TARGET_CASES)/target_bands.def,,$(TARGET_OUT)/cases/target_bands.odb)
	$(call expect_failure,$(TARGET_OUT)/cases/target_bands.log, \
	  CHECK_DB=$(TARGET_OUT)/cases/target_bands.odb CHECK_ROUTED=1 \
	  CHECK_ABSTRACT=$(TARGET_CASES)/target_bands_abstract.lef \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/check_m7_bands.tcl, \
	  "FAIL 31 of 337 M7 tracks kept" "M7 signal wires in a band: chip_route" \
	  "M7 supply wires in a band: VDD" "FAIL abstract: 1 M7 obstructions")

# =====================================================================
# SLVT share
# =====================================================================

.PHONY: targets-slvt targets-fail-slvt
targets-slvt:
	$(PYTHON) $(TARGET_SCRIPTS)/check_slvt.py --bank $(TARGET_NETLIST_rxcm_bank) \
	  --ingress $(TARGET_NETLIST_rxcm_ingress) --top $(TARGET_NETLIST_rxcm_top)

targets-fail-slvt:
	$(call expect_failure,$(TARGET_OUT)/cases/target_slvt.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_slvt.py --bank $(TARGET_CASES)/target_slvt_bank.v \
	  --ingress $(TARGET_CASES)/target_slvt_ingress.v --top $(TARGET_CASES)/target_slvt_top.v, \
	  "rxcm_bank           4         4        2    50.0  FAIL" \
	  "design              1        21        9    42.9  FAIL")

# =====================================================================
# Static IR drop summed over the levels
# =====================================================================

# Sign-off draws a partition's power at one node on each of its supply
# pin shapes, the M6 pins that run the length of the block. top_ir.tcl
# draws it along them, in pieces of the partitions' M5 strap pitch, and
# judges the top's share in its place. Standard cells take sign-off's
# power, and each partition its own run's.
TOP_IR_OUT     ?= $(TARGET_OUT)/ir_top
TOP_IR_POWER   ?= $(SIGNOFF_REPORTS)/rxcm_top/power/instances.tsv
report_power_mw = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                    $(SIGNOFF_REPORTS)/$(1)/report.json)
top_ir = mkdir -p $(1) && IR_DB=$(TARGET_DB_rxcm_top) IR_POWER=$(TOP_IR_POWER) IR_OUT=$(1) $(2) \
  IR_PARTITION_POWER="rxcm_bank $(call report_power_mw,rxcm_bank) rxcm_ingress $(call report_power_mw,rxcm_ingress)" \
  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 4 $(TARGET_SCRIPTS)/top_ir.tcl > $(1)/top_ir.log 2>&1

# With each pin shape left whole, as sign-off reads it, top_ir.tcl must
# fail at a partition. That bad input needs the routed top, so it runs
# here rather than in targets-fail-ir, which CI runs on an empty build.
.PHONY: targets-ir targets-fail-ir
targets-ir:
	@status=0; $(call top_ir,$(TOP_IR_OUT)) || status=1; \
	grep "^top_ir" $(TOP_IR_OUT)/top_ir.log; \
	$(PYTHON) $(TARGET_SCRIPTS)/check_ir_sum.py $(SIGNOFF_REPORTS) --top-own $(TOP_IR_OUT)/top_ir.rpt || status=1; \
	$(call top_ir,$(TOP_IR_OUT)/whole_pins,IR_PIECE=100000); whole=$$?; \
	grep "^top_ir" $(TOP_IR_OUT)/whole_pins/top_ir.log; \
	if [ $$whole -eq 0 ] || ! grep -q "^top_ir: FAIL VDD .* at u_bank" $(TOP_IR_OUT)/whole_pins/top_ir.log; then \
	  echo "FAIL targets-ir: top_ir.tcl did not refuse whole pins at a partition"; status=1; \
	else echo "PASS targets-ir: top_ir.tcl refused whole pins at a partition"; fi; \
	exit $$status

targets-fail-ir:
	$(call expect_failure,$(TARGET_OUT)/cases/target_ir_over.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_ir_sum.py $(TARGET_CASES)/target_ir_over, \
	  "FAIL VDD: top 1.200% + rxcm_bank 1.900% = 3.100%" "pass VSS")
	$(call expect_failure,$(TARGET_OUT)/cases/target_ir_missing.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_ir_sum.py $(TARGET_CASES)/target_ir_missing, \
	  "rxcm_top/report.json: no drop on VSS" "check_ir_sum: cannot run")
	$(call expect_failure,$(TARGET_OUT)/cases/target_ir_own_over.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_ir_sum.py $(TARGET_CASES)/target_ir_over \
	  --top-own $(TARGET_CASES)/target_ir_own_over.rpt, \
	  "FAIL VDD: top 1.400% + rxcm_bank 1.900% = 3.300%" "top_ir.tcl")

# =====================================================================
# Clock insertion and skew across the boundaries
# =====================================================================

TARGET_VIEWS ?= $(TARGET_FLOW)

.PHONY: targets-clocks targets-fail-clocks
targets-clocks:
	@mkdir -p $(TARGET_OUT)/clocks
	@set -e; $(foreach corner,$(TARGET_CORNERS),$(foreach level,$(TARGET_LEVELS), \
	  ARRIVAL_LEVEL=$(level) ARRIVAL_CORNER=$(corner) ARRIVAL_NETLIST=$(TARGET_NETLIST_$(level)) \
	  ARRIVAL_SPEF=$(TARGET_SPEF_$(level)_$(corner)) ARRIVAL_SDC=$(TARGETS_ROOT)/flow/sdc/$(level).func.sdc \
	  ARRIVAL_VIEWS=$(TARGET_VIEWS) ARRIVAL_OUT=$(TARGET_OUT)/clocks/$(level)_$(corner).txt \
	  $(TARGET_STA) $(TARGET_SCRIPTS)/clock_arrivals.tcl > $(TARGET_OUT)/clocks/$(level)_$(corner).log 2>&1 \
	  || { grep -E "^FAIL|Error" $(TARGET_OUT)/clocks/$(level)_$(corner).log; exit 1; };))
	$(PYTHON) $(TARGET_SCRIPTS)/check_clock_skew.py $(TARGET_OUT)/clocks

targets-fail-clocks:
	$(call expect_failure,$(TARGET_OUT)/cases/target_clock.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_clock_skew.py $(TARGET_CASES)/target_clock --corners slow, \
	  "u_bank0     slow   into partition        1    155.0     1" "check_clock_skew: 1 failures")

# =====================================================================
# Flat timing across the hierarchy
# =====================================================================

# flat_run: mode, corner, constraints, netlist and parasitics of each level, report
flat_run = FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_CLOCKS=$(TARGET_CLOCKS) FLAT_SDC=$(strip $(3)) \
  FLAT_TOP=$(strip $(4)) FLAT_BANK=$(strip $(5)) FLAT_INGRESS=$(strip $(6)) \
  FLAT_TOP_SPEF=$(strip $(7)) FLAT_BANK_SPEF=$(strip $(8)) FLAT_INGRESS_SPEF=$(strip $(9)) \
  FLAT_REPORT=$(strip $(10)) $(TARGET_STA) $(TARGET_SCRIPTS)/flat_timing.tcl

.PHONY: targets-flat targets-fail-flat
targets-flat:
	@mkdir -p $(TARGET_OUT)/flat
	@status=0; $(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS), \
	  echo "flat timing, $(mode) mode, $(corner) corner"; \
	  $(call flat_run,$(mode),$(corner),$(TARGETS_ROOT)/flow/sdc/rxcm_top.$(mode).sdc, \
	    $(TARGET_NETLIST_rxcm_top),$(TARGET_NETLIST_rxcm_bank),$(TARGET_NETLIST_rxcm_ingress), \
	    $(TARGET_SPEF_rxcm_top_$(corner)),$(TARGET_SPEF_rxcm_bank_$(corner)),$(TARGET_SPEF_rxcm_ingress_$(corner)), \
	    $(TARGET_OUT)/flat/$(mode)_$(corner).rpt) > $(TARGET_OUT)/flat/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E "^(FAIL|pass|flat_timing)" $(TARGET_OUT)/flat/$(mode)_$(corner).log;)) \
	exit $$status

flat_case = $(TARGET_CASES)/target_flat
targets-fail-flat: TARGET_CLOCKS = ideal
targets-fail-flat:
	$(call expect_failure,$(TARGET_OUT)/cases/target_flat.log, \
	  $(call flat_run,func,slow,$(flat_case)/rxcm_top.sdc, \
	    $(flat_case)/rxcm_top.v,$(flat_case)/rxcm_bank.v,$(flat_case)/rxcm_ingress.v, \
	    $(flat_case)/rxcm_top.spef,$(flat_case)/rxcm_bank.spef,$(flat_case)/rxcm_ingress.spef, \
	    $(TARGET_OUT)/cases/target_flat.rpt), \
	  "FAIL func slow setup WNS -" "pass func slow hold")
	$(call expect_failure,$(TARGET_OUT)/cases/target_flat_missing.log, \
	  $(call flat_run,func,slow,$(flat_case)/rxcm_top.sdc, \
	    $(flat_case)/rxcm_top.v,$(flat_case)/rxcm_bank.v,$(flat_case)/rxcm_ingress.v, \
	    $(flat_case)/rxcm_top.spef,$(flat_case)/missing.spef,$(flat_case)/rxcm_ingress.spef, \
	    $(TARGET_OUT)/cases/target_flat_missing.rpt), \
	  "FAIL FLAT_BANK_SPEF names no file" "flat_timing: cannot run")

# =====================================================================
# Port buffers inside the partitions
# =====================================================================

# Stands in for sign-off's port buffer item on the top ports that join a
# partition pin at the die edge (signoff/pending, rxcm_top:electrical).
.PHONY: targets-ports targets-fail-ports
targets-ports:
	$(PYTHON) $(TARGET_SCRIPTS)/check_port_buffers.py --top $(TARGET_NETLIST_rxcm_top) \
	  --partition rxcm_ingress=$(TARGET_NETLIST_rxcm_ingress) --partition rxcm_bank=$(TARGET_NETLIST_rxcm_bank)

targets-fail-ports:
	$(call expect_failure,$(TARGET_OUT)/cases/target_ports.log, \
	  $(PYTHON) $(TARGET_SCRIPTS)/check_port_buffers.py --top $(TARGET_CASES)/target_ports_top.v \
	  --partition rxcm_ingress=$(TARGET_CASES)/target_ports_ingress.v, \
	  "FAIL ll_data[1] at u_ingress/ll_data[1]: NAND2x1_ASAP7_75t_R" \
	  "FAIL 2 of 3 partition pins")
