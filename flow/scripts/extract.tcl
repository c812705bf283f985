# ---------------------------------------------------------------------
# extract.tcl
# Extracts a routed database into a SPEF
# ---------------------------------------------------------------------

# A session of its own, because extraction drops the router's patches
# from the database that it reads, and that database must not be saved.
read_db $::env(INPUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUTPUT_DB)
