# ---------------------------------------------------------------------
# views_top.tcl
# Abstract and timing model of the routed top for chip integration
# ---------------------------------------------------------------------

# One session a corner, as for the partitions: with several corners
# loaded, the fast model would take the slow clock-to-output. The SDC
# leaves out its driving cell, since write_timing_model would count that
# delay into every arc.
set ::env(RXCM_MODEL_VIEW) 1
source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef final.spef

file mkdir views
write_timing_model -library_name ${level}_$corner -cell_name $level views/${level}_$corner.lib

# The chip routes over the top in the M7 bands that the top keeps free,
# so the abstract keeps every layer's shapes as they lie, without the
# whole-layer blockage of the partitions' abstracts, which only the top
# routes over, above M6. In top run 14's abstract, 41 M7 shapes fell in
# the bands that its wires keep free with the default bloat, and 19
# unbloated: the routing blockages that keep the top's own router out of
# the bands, which write_abstract_lef writes as obstructions. So the
# shapes are written unbloated, and this session, which saves no
# database, removes those blockages first.
if {$corner eq "slow"} {
    set m7 [[ord::get_db_tech] findLayer M7]
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "views_top: $removed M7 band blockages left out of the abstract"
    write_abstract_lef -bloat_factor 0 views/$level.lef
}
