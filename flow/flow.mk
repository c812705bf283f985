# ---------------------------------------------------------------------
# flow.mk
# Physical flow targets by level
# ---------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
FLOW_CORES   ?= 8
OPENROAD     ?= openroad

# =====================================================================
# Sources by level
# =====================================================================

RTL_DIR      := $(PROJECT_ROOT)/rtl
RTL_COMMON   := $(RTL_DIR)/rxcm_pkg.sv $(RTL_DIR)/rxcm_ram_128x64.sv \
                $(RTL_DIR)/rxcm_clock_gate.sv $(RTL_DIR)/rxcm_sync.sv
RTL_BANK     := $(RTL_DIR)/rxcm_bank.sv $(sort $(wildcard $(RTL_DIR)/bank_*.sv))
RTL_INGRESS  := $(RTL_DIR)/rxcm_ingress.sv $(sort $(wildcard $(RTL_DIR)/ing_*.sv))
RTL_TOP      := $(RTL_DIR)/rxcm_top.sv $(sort $(wildcard $(RTL_DIR)/top_*.sv))

# A level's RTL may be swapped for a development copy under build/.
RXCM_RTL_rxcm_bank    ?= $(RTL_COMMON) $(RTL_BANK)
RXCM_RTL_rxcm_ingress ?= $(RTL_COMMON) $(RTL_INGRESS)
RXCM_RTL_rxcm_top     ?= $(RTL_COMMON) $(RTL_TOP) $(RTL_BANK) $(RTL_INGRESS)

PARTITIONS    := rxcm_bank rxcm_ingress
short_bank    := rxcm_bank
short_ingress := rxcm_ingress
short_top     := rxcm_top

# The platform sets its own list, so this one goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =====================================================================
# Content keys
# =====================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Its key file holds the sha256 of its inputs, the key of the stage before
# among them, and is written only after the stage succeeds. Every stage
# recipe runs, and skips itself when the key matches.
FORCE:
.PHONY: FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
# Stage databases stay, so that a rerun can skip them by their keys.
.SECONDARY:

# with_key: key file, inputs, command, settings that are not in a file
define with_key
	@key=$$({ printf '%s\n' $(2) $(4); cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$key" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $@) of $* is current"; \
	else \
	  rm -f $(1) && $(3) && echo $$key > $(1); \
	fi
endef

STAGE_ENV = PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
            LEVEL=$* FLOW_CORES=$(FLOW_CORES)

# stage: script, input database, output database, extra environment, log suffix
# The tool reads its main script as it goes, so it runs a copy: an edit
# to the checkout during a run would otherwise change the rest of it.
stage = { echo "$* $(1): $(FLOW_BUILD)/$*/$(1).log"; \
          cd $(FLOW_BUILD)/$* && cp $(PROJECT_ROOT)/flow/scripts/$(1).tcl $(1)$(5).run.tcl && \
          $(STAGE_ENV) INPUT_DB=$(2) OUTPUT_DB=$(3) $(4) \
          $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) \
          $(1)$(5).run.tcl > $(1)$(5).log 2>&1 \
          || { tail -20 $(FLOW_BUILD)/$*/$(1)$(5).log; false; }; }

SCRIPTS      := $(PROJECT_ROOT)/flow/scripts
LEVEL_INPUTS  = $(SCRIPTS)/open.tcl $(SCRIPTS)/pins.tcl $(PROJECT_ROOT)/flow/$*/settings.tcl
TIMED_INPUTS  = $(LEVEL_INPUTS) $(PROJECT_ROOT)/flow/sdc/$*.func.sdc

# =====================================================================
# Synthesis
# =====================================================================

SYNTH_INPUTS = $(RXCM_RTL_$*) $(PROJECT_ROOT)/flow/$*/config.mk \
               $(PROJECT_ROOT)/flow/synth.mk $(PROJECT_ROOT)/flow/sdc/$*.func.sdc
ORFS_RESULTS = $(FLOW_BUILD)/$*/orfs/results/asap7/$*/base

# The sign-off configuration reads build/LEVEL/synth.v. Only a run in the
# default build folder writes it, so a trial run elsewhere leaves it alone.
signoff_netlist = $(if $(filter $(PROJECT_ROOT)/build/flow,$(FLOW_BUILD)), \
  mkdir -p $(PROJECT_ROOT)/build/$* && cp $(ORFS_RESULTS)/1_2_yosys.v $(PROJECT_ROOT)/build/$*/synth.v &&)

orfs_synth = { mkdir -p $(FLOW_BUILD)/$* && rm -rf $(FLOW_BUILD)/$*/orfs && \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$*/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$*/orfs PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
    RXCM_RTL_FILES="$(RXCM_RTL_$*)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    NUM_CORES=$(FLOW_CORES) synth > $(FLOW_BUILD)/$*/1_synth.log 2>&1 \
  || { tail -30 $(FLOW_BUILD)/$*/1_synth.log; false; }; } && \
  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/$*/1_synth.v && \
  cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/$*/1_synth.odb && \
  $(signoff_netlist) \
  python3 $(PROJECT_ROOT)/scripts/count_cells.py --netlist $(FLOW_BUILD)/$*/1_synth.v \
    --top $* --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(FLOW_BUILD)/$*/cells.txt

$(FLOW_BUILD)/%/1_synth.odb: $$(SYNTH_INPUTS) $$(SYNTH_PREREQUISITES_$$*) FORCE
	$(call with_key,$(FLOW_BUILD)/$*/1_synth.key,$(SYNTH_INPUTS) $(SYNTH_KEYS_$*),$(orfs_synth))

# Synthesis to the netlist only, for the early checks.
orfs_netlist = { mkdir -p $(FLOW_BUILD)/$* && rm -rf $(FLOW_BUILD)/$*/orfs && \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$*/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$*/orfs PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
    RXCM_RTL_FILES="$(RXCM_RTL_$*)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    NUM_CORES=$(FLOW_CORES) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/$*/1_netlist.log 2>&1 \
  || { tail -30 $(FLOW_BUILD)/$*/1_netlist.log; false; }; } && \
  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/$*/1_netlist.v

$(FLOW_BUILD)/%/1_netlist.v: $$(SYNTH_INPUTS) $$(SYNTH_PREREQUISITES_$$*) FORCE
	$(call with_key,$(FLOW_BUILD)/$*/1_netlist.key,$(SYNTH_INPUTS) $(SYNTH_KEYS_$*),$(orfs_netlist))

# =====================================================================
# Floorplan, power grid, scan flops, placement
# =====================================================================

FLOORPLAN_SCRIPT_rxcm_bank    = floorplan
FLOORPLAN_SCRIPT_rxcm_ingress = floorplan
FLOORPLAN_SCRIPT_rxcm_top     = floorplan_top

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/1_synth.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/2_floorplan.key,$(FLOW_BUILD)/$*/1_synth.key \
	  $(SCRIPTS)/$(FLOORPLAN_SCRIPT_$*).tcl $(LEVEL_INPUTS),$(call stage,$(FLOORPLAN_SCRIPT_$*),1_synth.odb,2_floorplan.odb))

# The top adds one M7 pair to pdn.tcl's grid (pdn_top.tcl).
PDN_SCRIPT_rxcm_bank    = pdn
PDN_SCRIPT_rxcm_ingress = pdn
PDN_SCRIPT_rxcm_top     = pdn_top
PDN_INPUTS_rxcm_top     = $(SCRIPTS)/pdn_top.tcl

$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/2_floorplan.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/3_pdn.key,$(FLOW_BUILD)/$*/2_floorplan.key \
	  $(SCRIPTS)/pdn.tcl $(LEVEL_INPUTS) $(PDN_INPUTS_$*),$(call stage,$(PDN_SCRIPT_$*),2_floorplan.odb,3_pdn.odb))

$(FLOW_BUILD)/%/4_scan.odb: $(FLOW_BUILD)/%/3_pdn.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/4_scan.key,$(FLOW_BUILD)/$*/3_pdn.key \
	  $(SCRIPTS)/scan_replace.tcl $(LEVEL_INPUTS),$(call stage,scan_replace,3_pdn.odb,4_scan.odb))

STITCH_SCRIPT_rxcm_bank    = scan_stitch
STITCH_SCRIPT_rxcm_ingress = scan_stitch
STITCH_SCRIPT_rxcm_top     = scan_stitch_top

# PLACE_MODE=ci keeps the floorplan's pins and drops the routability mode.
PLACE_MODE ?= full

$(FLOW_BUILD)/%/5_global_place.odb: $(FLOW_BUILD)/%/4_scan.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/5_global_place.key,$(FLOW_BUILD)/$*/4_scan.key \
	  $(SCRIPTS)/global_place.tcl $(SCRIPTS)/port_registers.tcl $(SCRIPTS)/$(STITCH_SCRIPT_$*).tcl $(TIMED_INPUTS),$(call stage,global_place,4_scan.odb,5_global_place.odb, \
	  PLACE_MODE=$(PLACE_MODE)),$(if $(filter-out full,$(PLACE_MODE)),place_mode=$(PLACE_MODE)))

$(FLOW_BUILD)/%/6_detail_place.odb: $(FLOW_BUILD)/%/5_global_place.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/6_detail_place.key,$(FLOW_BUILD)/$*/5_global_place.key \
	  $(SCRIPTS)/place.tcl $(SCRIPTS)/timing_reports.tcl $(TIMED_INPUTS),$(call stage,place,5_global_place.odb,6_detail_place.odb))

# =====================================================================
# Clock tree, routing and finish
# =====================================================================

# From the tree on, SS and FF are loaded together, except in the repair
# sessions that name a corner of their own.
ROUTE_ENV = CORNERS="slow fast"

# The top's tree drives partitions and channel flops, with no memories.
CTS_SCRIPT_rxcm_bank    = cts
CTS_SCRIPT_rxcm_ingress = cts
CTS_SCRIPT_rxcm_top     = cts_top

# Setup repair after the tree and at global route, per level (see
# cts.tcl). The bank's, with both corners loaded, did not end after the
# tree. At SS alone in the hold stage it made 20 moves a minute in bank
# run 19, on an out_ready path to a clock gate that no move could mend,
# so the bank goes to routing with its placement's repair.
SETUP_REPAIR_rxcm_bank    = 0
SETUP_REPAIR_rxcm_ingress = 1
SETUP_REPAIR_rxcm_top     = 1
GRT_SETUP_REPAIR_rxcm_bank    = 0
GRT_SETUP_REPAIR_rxcm_ingress = 1
GRT_SETUP_REPAIR_rxcm_top     = 1

$(FLOW_BUILD)/%/7_cts_setup.odb: $(FLOW_BUILD)/%/6_detail_place.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/7_cts_setup.key,$(FLOW_BUILD)/$*/6_detail_place.key \
	  $(SCRIPTS)/$(CTS_SCRIPT_$*).tcl $(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/scan_restitch.tcl \
	  $(SCRIPTS)/timing_reports.tcl $(TIMED_INPUTS), \
	  $(call stage,$(CTS_SCRIPT_$*),6_detail_place.odb,7_cts_setup.odb,$(ROUTE_ENV) CTS_SETUP_REPAIR=$(SETUP_REPAIR_$*)), \
	  cts_setup_repair=$(SETUP_REPAIR_$*))

# Hold is repaired after the tree in a session for each corner, FF
# first (hold.tcl). The SS session can also repair setup
# (hold_setup_repair). It is off at every level, because on the bank it
# made only a few moves a minute once the first 40 were done.
hold_setup_repair_rxcm_bank    = 0
hold_setup_repair_rxcm_ingress = 0
hold_setup_repair_rxcm_top     = 0

$(FLOW_BUILD)/%/7_cts.odb: $(FLOW_BUILD)/%/7_cts_setup.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/7_cts.key,$(FLOW_BUILD)/$*/7_cts_setup.key \
	  $(SCRIPTS)/hold.tcl $(TIMED_INPUTS), \
	  $(call stage,hold,7_cts_setup.odb,7_cts_fast.odb,CORNERS=fast,_fast) && \
	  $(call stage,hold,7_cts_fast.odb,7_cts.odb,CORNERS=slow HOLD_SETUP_REPAIR=$(hold_setup_repair_$*),_slow), \
	  $(if $(filter 1,$(hold_setup_repair_$*)),hold_setup_repair=1))

$(FLOW_BUILD)/%/8_global_route.odb: $(FLOW_BUILD)/%/7_cts.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/8_global_route.key,$(FLOW_BUILD)/$*/7_cts.key \
	  $(SCRIPTS)/global_route.tcl $(SCRIPTS)/timing_reports.tcl $(TIMED_INPUTS),$(call stage,global_route,7_cts.odb,8_global_route.odb, \
	  $(ROUTE_ENV) GRT_SETUP_REPAIR=$(GRT_SETUP_REPAIR_$*)),grt_setup_repair=$(GRT_SETUP_REPAIR_$*))

$(FLOW_BUILD)/%/9_route.odb: $(FLOW_BUILD)/%/8_global_route.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/9_route.key,$(FLOW_BUILD)/$*/8_global_route.key \
	  $(SCRIPTS)/detail_route.tcl $(LEVEL_INPUTS),$(call stage,detail_route,8_global_route.odb,9_route.odb,$(ROUTE_ENV)))

# Repair on extracted parasitics, and reroute of what it changed, a
# corner at a time: with both corners, setup repair on the bank did not
# end in an hour. SS first for setup and hold, then FF for hold on a new
# extraction, since routing moved the ingress's FF hold by 11 ps. A last
# SS session on a third extraction mends what the reroutes moved: each
# of ingress runs 28 and 29 ended with one pin 4 to 6 ps over the slew
# limit, on a net that the first session's reroute had moved.
#
# The ECO repairs setup to a margin and slew to a share of the limit.
# Its repair times the nets that it made without parasitics: ingress run
# 26 read +10.3 ps after it and -5.6 ps at sign-off. With no slew margin
# the repair found 9 of the 21 pins that sign-off counted over the limit
# on the same extraction (ingress run 25), and with 20% none was left.
# The hold margin is 6 ps unless a level sets its own (eco.tcl). Ingress
# run 33 took 12 ps: its sign-off hold rose from +0.8 to +3.6 ps, but the
# 90 hold buffers' reroute left one pin 12 ps over the slew limit, so the
# ingress keeps 6 ps (run 32, SIGNOFF PASS).
ECO_SETUP_MARGIN ?= 25
ECO_SLEW_MARGIN  ?= 20
# The top reroutes only the nets whose pins changed (eco.tcl): its last
# session's reroute of whole cells' nets, clock nets among them, kept 138
# violations in top runs 18 and 19.
ECO_REROUTE_rxcm_top = pins
# The top's ECO read +0.1 ps of hold at FF where sign-off read -2.5 ps
# from ll_data[0] into the ingress (top run 18), so it keeps 10 ps.
ECO_HOLD_MARGIN_rxcm_top = 10
# The bank repairs setup at its worst tenth of failing endpoints (eco.tcl).
ECO_REPAIR_TNS_rxcm_bank = 10
ECO_ENV = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
          ECO_HOLD_MARGIN=$(or $(ECO_HOLD_MARGIN_$*),6) ECO_REROUTE=$(or $(ECO_REROUTE_$*),cells) \
          ECO_REPAIR_TNS=$(ECO_REPAIR_TNS_$*)

$(FLOW_BUILD)/%/10_eco.odb: $(FLOW_BUILD)/%/9_route.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/10_eco.key,$(FLOW_BUILD)/$*/9_route.key \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/net_drivers.tcl $(TIMED_INPUTS), \
	  $(call stage,extract,9_route.odb,eco_slow.spef) && \
	  $(call stage,eco,9_route.odb,10_eco_slow.odb,CORNERS=slow ECO_SPEF=eco_slow.spef $(ECO_ENV),_slow) && \
	  $(call stage,extract,10_eco_slow.odb,eco_fast.spef,,_fast) && \
	  $(call stage,eco,10_eco_slow.odb,10_eco_fast.odb,CORNERS=fast ECO_SPEF=eco_fast.spef $(ECO_ENV),_fast) && \
	  $(call stage,extract,10_eco_fast.odb,eco_last.spef,,_last) && \
	  $(call stage,eco,10_eco_fast.odb,10_eco.odb,CORNERS=slow ECO_SPEF=eco_last.spef $(ECO_ENV),_last), \
	  $(ECO_ENV))

# A fourth session at SS on a fresh extraction, with no slew margin, for a
# level whose last session's buffers were timed without parasitics: on
# ingress run 36 the slew repairs of the FF and third sessions put two
# BUFx2 on the wire from window_nph[6], the third session ended at +15.9
# ps with its new nets not yet extracted, and sign-off read -33.4 ps
# there. With no pin over the slew limit on
# the extraction and no margin, this session adds no buffer, and its
# setup repair swaps threshold voltages only, which keeps every wire.
ECO_FINAL_ENV = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=0 \
                ECO_HOLD_MARGIN=$(or $(ECO_HOLD_MARGIN_$*),6) ECO_REROUTE=$(or $(ECO_REROUTE_$*),cells) \
                ECO_REPAIR_TNS=$(ECO_REPAIR_TNS_$*)

$(FLOW_BUILD)/%/11_eco.odb: $(FLOW_BUILD)/%/10_eco.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/11_eco.key,$(FLOW_BUILD)/$*/10_eco.key \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/net_drivers.tcl $(TIMED_INPUTS), \
	  $(call stage,extract,10_eco.odb,eco_final.spef,,_final) && \
	  $(call stage,eco,10_eco.odb,11_eco.odb,CORNERS=slow ECO_SPEF=eco_final.spef $(ECO_FINAL_ENV),_final), \
	  $(ECO_FINAL_ENV))

# A session that sizes up the buffer of each output port on a setup path
# under the ECO's margin (eco_ports.tcl), for a level whose last misses
# are port paths of SLVT cells only, which the swaps leave as they are:
# ingress run 38 read -1.28 ps at sign-off into bank_in_sop[0], behind a
# BUFx2 of 133 ps on the wire to the stream pins.
$(FLOW_BUILD)/%/12_eco.odb: $(FLOW_BUILD)/%/11_eco.odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/12_eco.key,$(FLOW_BUILD)/$*/11_eco.key \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_ports.tcl $(SCRIPTS)/net_drivers.tcl $(TIMED_INPUTS), \
	  $(call stage,extract,11_eco.odb,eco_ports.spef,,_ports) && \
	  $(call stage,eco_ports,11_eco.odb,12_eco.odb,CORNERS=slow ECO_SPEF=eco_ports.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)), \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))

# Extraction, SPEF, netlist, DEF and the final database, from the ECO's
# database. The bank finishes from the fourth ECO session, the ingress
# from its port session. The
# bank's reroutes did not converge while setup repair swapped threshold
# voltages inside the incremental global route, which gave up the wires
# of every net of a swapped cell; with the swaps ahead of it (eco.tcl), a
# trial SS session on bank run 31 rerouted 1,048 nets to 0 violations.
finish_input                = $(or $(FINISH_INPUT_$(1)),10_eco)
FINISH_INPUT_rxcm_bank     ?= 11_eco
FINISH_INPUT_rxcm_ingress  ?= 12_eco
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/$$(call finish_input,$$*).odb FORCE
	$(call with_key,$(FLOW_BUILD)/$*/final.key,$(FLOW_BUILD)/$*/$(call finish_input,$*).key \
	  $(SCRIPTS)/finish.tcl $(SCRIPTS)/timing_reports.tcl $(TIMED_INPUTS),$(call stage,finish,$(call finish_input,$*).odb,final.odb,$(ROUTE_ENV)))

# GDS: the DEF streamed with the cells' layouts (and at the top the
# partitions'). The memory's kit view has no layout.
PYTHON_EXE    ?= python3
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_GDS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_BLOCKS_rxcm_top = $(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/final.gds)
LEF_BLOCKS_rxcm_top = $(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/views/$(p).lef)

stream_gds = cd $(FLOW_BUILD)/$* && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(FLOW_BUILD)/$*/klayout.lyt --lef-files $(CELL_LEF) $(LEF_BLOCKS_$*) \
    --reference-dir $(FLOW_BUILD)/$* --map-files $(wildcard $(PLATFORM_DIR)/*map) > gds.log 2>&1 && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=final.def \
    -rd in_files="$(CELL_GDS) $(GDS_BLOCKS_$*)" -rd seal_file="" -rd out_file=final.gds \
    -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 && \
  mkdir -p $(PROJECT_ROOT)/build/$* && cp final.gds final.odb $(PROJECT_ROOT)/build/$*/

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb $$(GDS_BLOCKS_$$*) FORCE
	$(call with_key,$(FLOW_BUILD)/$*/gds.key,$(FLOW_BUILD)/$*/final.key $(GDS_BLOCKS_$*),$(stream_gds))

# =====================================================================
# Partition views for the top
# =====================================================================

# One session a corner: with two loaded, the fast model would take the
# slow clock-to-output. The views come from the routed block, or, for an
# early start of the top, from its clock tree (VIEW_SOURCE=cts) or its
# placement (VIEW_SOURCE=place). The top's own tree needs a partition
# tree behind the clock pin, so a top built on placement views is judged
# up to its placement only.
VIEW_SOURCE        ?= final
view_source         = $(or $(VIEW_SOURCE_$(1)),$(VIEW_SOURCE))
view_db_final       = final.odb
view_db_cts         = 7_cts.odb
view_db_place       = 6_detail_place.odb
view_script_final   = views_final
view_script_cts     = views_cts
view_script_place   = views
view_key_final      = final.key
view_key_cts        = 7_cts.key
view_key_place      = 6_detail_place.key
view_stage = $(call stage,$(view_script_$(2)),$(view_db_$(2)),views,CORNER=$(1),_$(1))

# A partition's source can be set alone, as VIEW_SOURCE_rxcm_bank=cts.
$(FLOW_BUILD)/%/views.key: $(FLOW_BUILD)/%/$$(view_db_$$(call view_source,$$*)) FORCE
	$(call with_key,$@,$(FLOW_BUILD)/$*/$(view_key_$(call view_source,$*)) \
	  $(SCRIPTS)/$(view_script_$(call view_source,$*)).tcl $(TIMED_INPUTS), \
	  rm -rf $(FLOW_BUILD)/$*/views && mkdir -p $(FLOW_BUILD)/$*/views && \
	  $(call view_stage,slow,$(call view_source,$*)) && $(call view_stage,fast,$(call view_source,$*)) && \
	  $(call view_stage,typical,$(call view_source,$*)),view_source=$(call view_source,$*))

# The top's synthesis reads the partitions as blocks.
SYNTH_PREREQUISITES_rxcm_top = $(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/views.key)
SYNTH_KEYS_rxcm_top          = $(SYNTH_PREREQUISITES_rxcm_top)

# =====================================================================
# Targets by level
# =====================================================================

define level_targets
synth-$(1):        $(FLOW_BUILD)/$(short_$(1))/1_synth.odb
floorplan-$(1):    $(FLOW_BUILD)/$(short_$(1))/2_floorplan.odb
pdn-$(1):          $(FLOW_BUILD)/$(short_$(1))/3_pdn.odb
scan-$(1):         $(FLOW_BUILD)/$(short_$(1))/4_scan.odb
global-place-$(1): $(FLOW_BUILD)/$(short_$(1))/5_global_place.odb
place-$(1):        $(FLOW_BUILD)/$(short_$(1))/6_detail_place.odb
cts-$(1):          $(FLOW_BUILD)/$(short_$(1))/7_cts.odb
global-route-$(1): $(FLOW_BUILD)/$(short_$(1))/8_global_route.odb
route-$(1):        $(FLOW_BUILD)/$(short_$(1))/9_route.odb
eco-$(1):          $(FLOW_BUILD)/$(short_$(1))/10_eco.odb
finish-$(1):       $(FLOW_BUILD)/$(short_$(1))/final.odb
gds-$(1):          $(FLOW_BUILD)/$(short_$(1))/final.gds
check-floorplan-$(1): $(FLOW_BUILD)/$(short_$(1))/6_detail_place.odb
	CHECK_DB=$(FLOW_BUILD)/$(short_$(1))/6_detail_place.odb \
	CHECK_SETTINGS=$(PROJECT_ROOT)/flow/$(short_$(1))/settings.tcl \
	  $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) global-place-$(1) place-$(1) check-floorplan-$(1) \
         cts-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
endef
$(foreach level,bank ingress top,$(eval $(call level_targets,$(level))))

# Picture of each placed level for the run records: memories and
# partitions blue, flops red, other cells grey, kept M7 bands green.
image-%: $(FLOW_BUILD)/$$(short_$$*)/6_detail_place.odb
	cd $(FLOW_BUILD)/$(short_$*) && INPUT_DB=6_detail_place.odb OUTPUT_BOXES=picture.boxes \
	  $(OPENROAD) -exit -no_init $(SCRIPTS)/picture.tcl > picture.log 2>&1
	python3 $(SCRIPTS)/picture.py $(FLOW_BUILD)/$(short_$*)/picture.boxes \
	  $(PROJECT_ROOT)/runs/$(short_$*)_placed.png

# Picture of each routed level from its GDS: routing layers M2 to M7.
IMAGE_SIZE_rxcm_bank    = 1800 330
IMAGE_SIZE_rxcm_ingress = 160 1800
IMAGE_SIZE_rxcm_top     = 1200 800

image-routed-%: $(FLOW_BUILD)/$$(short_$$*)/final.gds
	$(PYTHON_EXE) $(SCRIPTS)/render_gds.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(PROJECT_ROOT)/runs/$(short_$*)_routed.png $(IMAGE_SIZE_$(short_$*))

# Trial global route of a placed level: overflow and the congestion map.
congestion-%: $(FLOW_BUILD)/$$(short_$$*)/6_detail_place.odb
	cd $(FLOW_BUILD)/$(short_$*) && $(STAGE_ENV) LEVEL=$(short_$*) INPUT_DB=6_detail_place.odb \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) $(SCRIPTS)/congestion.tcl > congestion.log 2>&1
	grep -E "GRT-0096|GRT-0097|GRT-0103|Total" $(FLOW_BUILD)/$(short_$*)/congestion.log | tail -12

views-bank:    $(FLOW_BUILD)/rxcm_bank/views.key
views-ingress: $(FLOW_BUILD)/rxcm_ingress/views.key
.PHONY: views-bank views-ingress

# The top's abstract and timing models, from its final database, for
# chip integration and for the check of the M7 bands that it keeps free.
$(FLOW_BUILD)/%/views_top.key: $(FLOW_BUILD)/%/final.odb FORCE
	$(call with_key,$@,$(FLOW_BUILD)/$*/final.key $(SCRIPTS)/views_top.tcl $(TIMED_INPUTS), \
	  rm -rf $(FLOW_BUILD)/$*/views && mkdir -p $(FLOW_BUILD)/$*/views && \
	  $(call stage,views_top,final.odb,views,CORNER=slow,_slow) && \
	  $(call stage,views_top,final.odb,views,CORNER=fast,_fast) && \
	  $(call stage,views_top,final.odb,views,CORNER=typical,_typical))
views-top: $(FLOW_BUILD)/rxcm_top/views_top.key
.PHONY: views-top

# =====================================================================
# CI
# =====================================================================

# CI builds in a folder of its own and places in its short mode, so that
# it never replaces the databases of a full run. Every make inside that
# folder must give both, or the keys would send it back to a full
# placement.
CI_BUILD        := $(PROJECT_ROOT)/build/flow/ci
CI_MAKE          = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk \
                   FLOW_BUILD=$(CI_BUILD) PLACE_MODE=ci
CHECK_FLOORPLAN  = $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl
CHECK_CHAINS     = $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_chains.tcl

# Flow through global placement of the bank, failing on an unconstrained
# endpoint, an unmatched constraint, an illegal memory or an open supply,
# then the floorplan check on it.
ci-place-bank:
	$(CI_MAKE) $(CI_BUILD)/rxcm_bank/5_global_place.odb
	python3 $(PROJECT_ROOT)/scripts/check_ci_reports.py $(CI_BUILD)/rxcm_bank
	CHECK_DB=$(CI_BUILD)/rxcm_bank/5_global_place.odb \
	CHECK_SETTINGS=$(PROJECT_ROOT)/flow/rxcm_bank/settings.tcl $(CHECK_FLOORPLAN)
	CHECK_DB=$(CI_BUILD)/rxcm_bank/5_global_place.odb $(CHECK_CHAINS)

# The floorplan check must refuse wrong settings, each for its own fault
# and not for a crash.
WRONG_SETTINGS_FAULTS = "FAIL settings: target utilization" "FAIL settings: routing to M7" \
                        "FAIL settings: supply pins on M7" "FAIL settings: memory halo" "FAIL pins:" "has a pin gap"

ci-floorplan-fails:
	$(CI_MAKE) $(CI_BUILD)/rxcm_bank/5_global_place.odb
	@log=$(CI_BUILD)/rxcm_bank/check_wrong_settings.log; \
	CHECK_DB=$(CI_BUILD)/rxcm_bank/5_global_place.odb \
	CHECK_SETTINGS=$(PROJECT_ROOT)/tests/cases/bank_wrong_settings.tcl $(CHECK_FLOORPLAN) > $$log 2>&1; \
	status=$$?; grep -E "^(FAIL|pass|note|check)" $$log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the floorplan check passed a wrong settings file"; exit 1; fi; \
	for fault in $(WRONG_SETTINGS_FAULTS); do \
	  grep -q "$$fault" $$log || { echo "FAIL: the check did not report: $$fault"; exit 1; }; \
	done; echo "PASS: the floorplan check refused a wrong settings file"

# The chain check must refuse the database before stitching, where every
# scan input still takes its own flop's output.
ci-chains-fail:
	$(CI_MAKE) $(CI_BUILD)/rxcm_bank/5_global_place.odb
	@log=$(CI_BUILD)/rxcm_bank/check_chains_unstitched.log; \
	CHECK_DB=$(CI_BUILD)/rxcm_bank/4_scan.odb $(CHECK_CHAINS) > $$log 2>&1; \
	status=$$?; grep -E "^(FAIL|pass)" $$log | tail -3; \
	if [ $$status -eq 0 ]; then echo "FAIL: the chain check passed an unstitched database"; exit 1; fi; \
	grep -q "scan flops are on no chain" $$log || { echo "FAIL: the chain check failed for another reason"; exit 1; }; \
	echo "PASS: the chain check refused an unstitched database"

# The ECO's net driver check (net_drivers.tcl) must pass the placed bank
# and refuse it once one output is moved onto another output's net.
CHECK_NET_DRIVERS = PROJECT_ROOT=$(PROJECT_ROOT) $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_net_drivers.tcl
ci-drivers-fail:
	$(CI_MAKE) $(CI_BUILD)/rxcm_bank/5_global_place.odb
	CHECK_DB=$(CI_BUILD)/rxcm_bank/5_global_place.odb $(CHECK_NET_DRIVERS)
	@log=$(CI_BUILD)/rxcm_bank/check_net_drivers_broken.log; \
	CHECK_BREAK=1 CHECK_DB=$(CI_BUILD)/rxcm_bank/5_global_place.odb $(CHECK_NET_DRIVERS) > $$log 2>&1; \
	status=$$?; grep -E "^(FAIL|pass|broken)" $$log; \
	if [ $$status -eq 0 ]; then echo "FAIL: the net driver check passed a broken netlist"; exit 1; fi; \
	grep -q "2 nets without exactly one driver" $$log || { echo "FAIL: the net driver check failed for another reason"; exit 1; }; \
	echo "PASS: the net driver check refused a broken netlist"

.PHONY: ci-place-bank ci-floorplan-fails ci-chains-fail ci-drivers-fail
