# ---------------------------------------------------------------------
# eco_ports.tcl
# ECO session on a routed partition: the buffer that drives an output
# port on a setup path under the margin is sized up within its
# threshold voltage, and the nets of each sized buffer are routed again
# ---------------------------------------------------------------------

# The ECO's threshold-voltage swaps (eco.tcl) leave a path whose cells
# are all SLVT as it is. On ingress run 38 the port buffer of
# bank_in_sop[0], a BUFx2 on a long wire to the stream pins, took 133 ps
# and sign-off read -1.28 ps there. Sizing only a port's driver keeps
# every other cell and wire.

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
source $::env(PROJECT_ROOT)/flow/scripts/net_drivers.tcl

set block   [ord::get_db_block]
set session [file rootname [file tail $::env(OUTPUT_DB)]]
set report_dir reports/$session
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
read_spef $::env(ECO_SPEF)

report_worst_slack -max > $report_dir/before.rpt
report_tns >> $report_dir/before.rpt

# Buffer sizes of ASAP7 in order of drive; a buffer steps up one size.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set margin $::env(ECO_SETUP_MARGIN)

set sized {}
foreach port [get_ports -filter "direction==output"] {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack >= $margin} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        puts "eco_ports: [get_full_name $port] at [format %.2f $slack] ps has no driving cell"
        continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> size flavor]} {
        puts "eco_ports: [get_full_name $port] at [format %.2f $slack] ps is driven by $master, not a buffer"
        continue
    }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} continue
    set bigger [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavor]
    puts "eco_ports: [get_full_name $port] at [format %.2f $slack] ps: [$driver getName] $master to [$bigger getName]"
    lappend sized $driver $bigger
}

# The sized buffers move only as far as legalization needs, with every
# other cell locked, and the nets of each are routed again.
remove_fillers
global_route -start_incremental
set nets [dict create]
foreach {inst master} $sized {
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[lsearch -exact $sized $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_ports: [expr {[llength $sized] / 2}] buffers sized up, [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

detailed_route -output_drc $report_dir/drc.rpt -save_guide_updates -verbose 1
set left 0
if {[file exists $report_dir/drc.rpt]} {
    set file [open $report_dir/drc.rpt]
    set left [regexp -all {violation type:} [read $file]]
    close $file
}
puts "eco_ports: $left violations at the end of the route"
if {$left > 0} {
    error "eco_ports: $left routing violations left"
}

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
require_net_drivers $block $session
write_db $::env(OUTPUT_DB)
