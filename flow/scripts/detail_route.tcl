# ---------------------------------------------------------------------
# detail_route.tcl
# Detailed route, antenna rounds, fill
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports/route

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# =====================================================================
# Detailed route
# =====================================================================

set route_args [list \
    -output_drc reports/route/drc.rpt \
    -output_maze reports/route/maze.log \
    -save_guide_updates \
    -verbose 1]
if {[info exists route_end_iteration]} {
    lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_args

# At most two more rounds for the antennas that routing leaves, and one
# where the router is stopped after a set number of rounds, since each
# repair route takes up the violations left as well.
set antenna_rounds [expr {[info exists route_end_iteration] && $route_end_iteration < 20 ? 1 : 2}]
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file reports/route/antennas.rpt

# =====================================================================
# Fill
# =====================================================================

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose -report_file_name reports/route/check_placement.rpt

write_db $::env(OUTPUT_DB)
