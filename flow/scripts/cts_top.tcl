# ---------------------------------------------------------------------
# cts_top.tcl
# Top clock tree to partition pins and channel flops
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_wire_rc -clock -layer M5

# =====================================================================
# Clock tree
# =====================================================================

# The partitions' models give their insertion delay, which the tree
# balances against the channel flops with delay buffers. Those buffers
# must land in the channels: placed on the tree's geometry over a bank,
# a thousand of them were beyond the legalizer's reach.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -obstruction_aware \
    -repair_clock_nets

# =====================================================================
# Timing repair with the tree
# =====================================================================

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Channel rows are narrow, so a cell may move a whole channel width.
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
write_db 7_cts_tree.odb

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_utilization $max_utilization -max_passes 50
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement -max_displacement {60 30}
check_placement -verbose -report_file_name reports/cts_check_placement.rpt

# =====================================================================
# Reports in functional mode
# =====================================================================

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew > reports/cts_skew.rpt
set report_dir reports/cts
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl

write_db $::env(OUTPUT_DB)
