# ---------------------------------------------------------------------
# views.tcl
# Partition abstract and timing model, one corner
# ---------------------------------------------------------------------

# The SDC leaves out its driving cell for models, since write_timing_model
# would count that delay into every arc.
set ::env(RXCM_MODEL_VIEW) 1
source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
estimate_parasitics -placement

file mkdir views

# Placement-stage view: clocks are ideal and wires estimated.
write_timing_model -library_name ${level}_$corner -cell_name $level views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers views/$level.lef
    # An early abstract obstructs the whole outline (abstract_outline.tcl).
    source $::env(PROJECT_ROOT)/flow/scripts/abstract_outline.tcl
    obstruct_outline views/$level.lef [ord::get_db_block]
}
