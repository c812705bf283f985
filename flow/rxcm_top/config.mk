# ---------------------------------------------------------------------
# config.mk
# Synthesis settings of the top level
# ---------------------------------------------------------------------

export DESIGN_NAME         = rxcm_top
export DESIGN_NICKNAME     = rxcm_top
export PLATFORM            = asap7

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

export VERILOG_FILES       = $(RXCM_RTL_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/flow/sdc/rxcm_top.func.sdc
export SYNTH_HDL_FRONTEND  = slang

# The partitions enter as placed blocks, by abstract and slow model.
export SYNTH_BLACKBOXES    = rxcm_bank rxcm_ingress
VIEWS                      = $(FLOW_BUILD)/rxcm_bank/views $(FLOW_BUILD)/rxcm_ingress/views
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(wildcard $(addsuffix /*.lef,$(VIEWS)))
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(wildcard $(addsuffix /*_slow.lib,$(VIEWS)))
export GDS_ALLOW_EMPTY     = fake.*

include $(PROJECT_ROOT)/flow/synth.mk
