# ---------------------------------------------------------------------
# synth.mk
# Synthesis settings shared by every level
# ---------------------------------------------------------------------

# Cells keep their module's instance path only with both of these.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and ABC's own pass gave slow logic at this size.
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# LVT first: it gives the flops and the clock buffers.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

export SYNTH_INSBUF            = 0
export SYNTH_REPEATABLE_BUILD  = 1
