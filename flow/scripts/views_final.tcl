# ---------------------------------------------------------------------
# views_final.tcl
# Partition abstract and timing model from the routed block
# ---------------------------------------------------------------------

# The SDC leaves out its driving cell for models, since write_timing_model
# would count that delay into every arc.
set ::env(RXCM_MODEL_VIEW) 1
source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef final.spef

file mkdir views
write_timing_model -library_name ${level}_$corner -cell_name $level views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers views/$level.lef
}
