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

# Clock gates stand a gate and a leaf buffer above the flops that they
# clock, so after the tree their enables are captured about 80 ps before
# the flops that launch them. With ideal clocks that is invisible, and in
# bank run 11 the link gates' enables went from met at placement to
# -159 ps after the tree. Their clock pins are moved early by as much
# here, so that repair works on those paths before the tree.
set gate_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_clock_pins [$inst getName]/CLK
    }
}
if {[llength $gate_clock_pins] > 0} {
    set_clock_latency -0.080 [get_pins $gate_clock_pins]
}
puts "place: [llength $gate_clock_pins] clock gate pins taken 80 ps early"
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
