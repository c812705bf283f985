# ---------------------------------------------------------------------
# congestion.tcl
# Trial global route of a placed level for its congestion
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
file mkdir reports

# Placement-stage estimate: no clock tree yet, the platform's layer
# adjustment of 0.25, and no database is kept. Five rounds of rip-up
# show where the overflow stays; fifty took a minute each on the bank.
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_global_routing_layer_adjustment [join $route_layers -] 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file reports/congestion.rpt -verbose
