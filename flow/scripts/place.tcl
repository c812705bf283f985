# ---------------------------------------------------------------------
# place.tcl
# Setup repair, detailed placement and placed timing reports
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Both modes are repaired in one pass: the enable and the test mode are
# left free, so that repair buffers the scan enable and sees shift paths.
# The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# =====================================================================
# Setup repair and legalization
# =====================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name reports/check_placement.rpt

set report [open reports/grid.rpt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file reports/grid_$net.rpt} message]} {
        puts $report "$net failed: $message"
    } else {
        puts $report "$net connected"
    }
}
close $report

# =====================================================================
# Placed timing at SS
# =====================================================================

# Reports are read in functional mode, as signed off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl

write_db $::env(OUTPUT_DB)
