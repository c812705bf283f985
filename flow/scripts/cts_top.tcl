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

# =====================================================================
# Channel flops behind the partitions' insertion delay
# =====================================================================

# The tree builder gives the partition pins and the channel flops trees
# of their own and did not balance them here, which left the flops about
# a partition's insertion delay ahead of the registers that they talk to.
# A chain of buffers in front of the register tree's root delays the
# channel flops to the mean of the partitions' pin arrival plus their
# insertion delay (max_clock_tree_path of each model at this corner).
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc model_insertion {block_name corner_name} {
    set file [open $::env(FLOW_BUILD)/$block_name/views/${block_name}_${corner_name}.lib]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*[^\}]*?values\s*\(\s*"([0-9.]+)"} $text -> value]} {
        error "cts_top: no max_clock_tree_path in the $block_name model"
    }
    return $value
}

set partition_pins {}
set target 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $partition_models $master] < 0} continue
    set pin [get_pins [$inst getName]/core_clk]
    lappend partition_pins $pin
    set target [expr {$target + [model_insertion $master $corner]}]
}
set target [expr {$target / [llength $partition_pins] + [mean_arrival $partition_pins]}]
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]

set root [$block findInst clkbuf_regs_0_core_clk]
if {$root eq "NULL"} {
    error "cts_top: no register tree root"
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set chain 0
set arrival [mean_arrival $flop_pins]
puts [format "cts_top: channel flops at %.1f ps, partition registers at %.1f ps" $arrival $target]
while {$arrival < $target - 10 && $chain < 40} {
    set input [$root findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$chain]
    set chain_net [odb::dbNet_create $block clkdelay_net_$chain]
    $chain_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    $input disconnect
    $input connect $chain_net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    set root $buffer
    incr chain
    global_connect
    estimate_parasitics -placement
    set arrival [mean_arrival $flop_pins]
}
puts [format "cts_top: %d delay buffers put the channel flops at %.1f ps" $chain $arrival]

# Channel rows are narrow, so a cell may move a whole channel width.
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
write_db 7_cts_tree.odb

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_utilization $max_utilization -max_passes 50
# Hold repair that runs out of buffers (RSZ-0060) leaves the rest of the
# misses in the reports, and the stage goes on.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization} message]} {
    puts "cts_top: hold repair stopped: $message"
}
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
