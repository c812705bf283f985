# ---------------------------------------------------------------------
# views_cts.tcl
# Partition abstract and timing model after the clock tree
# ---------------------------------------------------------------------

# The SDC leaves out its driving cell for models, since write_timing_model
# would count that delay into every arc.
set ::env(RXCM_MODEL_VIEW) 1
source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

# A placement-stage model puts every register's clock pin on core_clk
# (4.2 pF on the bank), which the top's tree cannot drive. After the
# tree the clock pin sees the root buffer, and the model carries the
# insertion delay.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir views
write_timing_model -library_name ${level}_$corner -cell_name $level views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers views/$level.lef
    # An early abstract obstructs the whole outline (abstract_outline.tcl).
    source $::env(PROJECT_ROOT)/flow/scripts/abstract_outline.tcl
    obstruct_outline views/$level.lef [ord::get_db_block]
}
