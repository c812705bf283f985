# ---------------------------------------------------------------------
# global_route.tcl
# Global route, repair on routed estimates, antennas
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports/global_route

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set_wire_rc -clock -layer M5

# =====================================================================
# Global route
# =====================================================================

# A level whose overflow is known and listed may route through it, so
# that its detailed route and sign-off show the real figures.
set congestion_option {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
    set congestion_option -allow_congestion
}
set congestion_rounds [expr {[info exists route_congestion_rounds] ? $route_congestion_rounds : 50}]
pin_access
global_route -congestion_iterations $congestion_rounds -verbose {*}$congestion_option \
    -congestion_report_file reports/global_route/congestion.rpt

# =====================================================================
# Repair on global-route parasitics
# =====================================================================

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_option

# As after the tree, a level may leave setup to the ECO on the routed
# database (GRT_SETUP_REPAIR=0). Its hold was repaired after the tree a
# corner at a time, since both corners together did not end on the bank.
estimate_parasitics -global_routing
if {![info exists ::env(GRT_SETUP_REPAIR)] || $::env(GRT_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $max_utilization -max_passes 50 {*}$late_setup_iteration_option
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_option \
    -congestion_report_file reports/global_route/congestion_repaired.rpt

# =====================================================================
# Antennas
# =====================================================================

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose -report_file_name reports/global_route/check_placement.rpt
check_antennas -report_file reports/global_route/antennas.rpt

# =====================================================================
# Reports in functional mode
# =====================================================================

# After an incremental route that ends with overflow, the estimate from
# global routes stops with EST-0005 (bank run 10), so such a level's
# reports fall back to placement parasitics.
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "global_route: $message, reports on placement parasitics"
    estimate_parasitics -placement
}
set report_dir reports/global_route
report_clock_skew > $report_dir/skew.rpt
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl

write_guides global_route.guide
write_db $::env(OUTPUT_DB)
