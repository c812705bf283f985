# ---------------------------------------------------------------------
# hold.tcl
# Hold repair after the clock tree, one corner
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_wire_rc -clock -layer M5

# Shift paths are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# =====================================================================
# Repair
# =====================================================================

# Scan links first. Neighbours in a chain sit on different clock leaves,
# and about 1,300 of the bank's links missed hold at FF. Each gets delay
# cells at its SI pin, where no functional path passes. Freed from the
# platform's *xp* exclusion for this, an HB4 adds about 34 ps at FF and
# an HB1 about 12. Repair of the other endpoints slowed to an iteration
# every few seconds with these links still open.
set link_cells {HB4xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 16 HB1xp67_ASAP7_75t_R 10}
unset_dont_use [get_lib_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}]
set link_buffers 0
set link_pins 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {![string match */SI [get_full_name $pin]]} continue
    set need [expr {$hold_margin - [sta::time_sta_ui [$path_end slack]]}]
    incr link_pins
    while {$need > 0} {
        foreach {cell delay} $link_cells {
            if {$delay <= $need || $cell eq "HB1xp67_ASAP7_75t_R"} break
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_hold_$link_buffers
        incr link_buffers
        set need [expr {$need - $delay}]
    }
}
set_dont_use [get_lib_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}]
puts "hold: $link_buffers delay cells on $link_pins scan links at $corner"
estimate_parasitics -placement

# A level that leaves setup to later stages (cts.tcl) repairs it here at
# SS alone, ahead of the SS hold repair. With both corners loaded the
# bank's setup repair did not end. The FF hold that this may break is
# repaired again on the routed database.
if {$corner eq "slow" && [info exists ::env(HOLD_SETUP_REPAIR)] && $::env(HOLD_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $max_utilization -max_passes 50 -verbose {*}$late_setup_iteration_option
    report_worst_slack -max > reports/hold_setup_repair.rpt
    report_tns >> reports/hold_setup_repair.rpt
}

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name reports/hold_${corner}_check_placement.rpt

# =====================================================================
# Reports in functional mode
# =====================================================================

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -min > reports/hold_${corner}.rpt
report_worst_slack -max >> reports/hold_${corner}.rpt
report_tns >> reports/hold_${corner}.rpt

write_db $::env(OUTPUT_DB)
