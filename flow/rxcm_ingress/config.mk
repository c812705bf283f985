# ---------------------------------------------------------------------
# config.mk
# Synthesis settings of the ingress partition
# ---------------------------------------------------------------------

export DESIGN_NAME         = rxcm_ingress
export DESIGN_NICKNAME     = rxcm_ingress
export PLATFORM            = asap7

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

export VERILOG_FILES       = $(RXCM_RTL_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/flow/sdc/rxcm_ingress.func.sdc
export SYNTH_HDL_FRONTEND  = slang

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

include $(PROJECT_ROOT)/flow/synth.mk
