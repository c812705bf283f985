# ---------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database, incremental reroute
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
source $::env(PROJECT_ROOT)/flow/scripts/net_drivers.tcl
set block [ord::get_db_block]
set session [file rootname [file tail $::env(OUTPUT_DB)]]
set report_dir reports/$session
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# =====================================================================
# Extracted parasitics
# =====================================================================

# Extracted in a session of its own (extract.tcl), which keeps the
# router's patches in this one.
read_spef $::env(ECO_SPEF)
report_worst_slack -max > $report_dir/before.rpt
report_worst_slack -min >> $report_dir/before.rpt
report_tns >> $report_dir/before.rpt

# =====================================================================
# Repair
# =====================================================================

# Cells are recorded before the repair, so that the wires of every net
# whose cells moved or changed can be removed for the reroute.
proc cell_state {inst} {
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend connections [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [lsort $connections]]
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

remove_fillers
set before [cell_states $block]

# The first pass loads SS and repairs setup and hold there. The second
# loads FF, on a fresh extraction, and repairs hold alone.
#
# Setup is repaired by threshold-voltage swaps, and the last pass may size.
# The routed database keeps no complete global route for some nets, and
# buffering or sizing that re-estimates such a net from it stops the repair
# (RSZ-0074, ingress run 16).
# The repair runs before the incremental global route starts. Inside it, a
# swap counts as a change to every net of the cell, and the global route
# removes the wires of those nets at its end.
# On a design that reads as routed, repair_timing opens an incremental
# global route of its own, which removes the same wires when the repair
# ends and crashes when no global route is loaded. The routing check is
# set aside for the repair, which then times the extraction alone.
#
# A level may repair only the worst share of its failing endpoints
# (ECO_REPAIR_TNS, in percent, flow.mk). The bank's SS session of the ECO
# trial on bank run 23 went through its 4,049 failing endpoints at 10 to
# 70 a minute, and -max_iterations did not stop the swaps (1,801
# iterations with a cap of 300); its worst slack stopped moving after the
# first 150.
set eco_tns_option {}
if {[info exists ::env(ECO_REPAIR_TNS)] && $::env(ECO_REPAIR_TNS) ne ""} {
    set eco_tns_option [list -repair_tns $::env(ECO_REPAIR_TNS)]
}
if {$corner eq "slow"} {
    rename design_is_routed design_is_routed_checked
    proc design_is_routed {args} { return 0 }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $max_utilization \
        -max_passes 50 -sequence "vt_swap" -skip_pin_swap -verbose {*}$eco_tns_option
    rename design_is_routed {}
    rename design_is_routed_checked design_is_routed
}

# Resized cells go back to their old masters until the incremental global
# route has started, and are resized again inside it, because it reroutes
# only the nets that it saw change.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
    return $base
}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set was [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {[footprint $was] eq [footprint [$master getName]]} continue
    lappend resized $inst $master
    $inst swapMaster [[ord::get_db] findMaster $was]
}

global_route -start_incremental
foreach {inst master} $resized {
    $inst swapMaster $master
}
puts "eco: [expr {[llength $resized] / 2}] cells resized by setup repair"

# Slew is repaired by buffering on the extracted nets, in both sessions.
# Routed detours left the ingress with 92 pins over the slew limit (run
# 19), and the buffers of a trial took its one setup miss from -35.4 ps to
# +1.3 ps with no RSZ-0074. After the SS session alone, ingress run 24
# still had 70 pins over at FF against 30 at SS, on its scan enable tree.
# New nets have no parasitics (EST-0027) until the next extraction.
# Pins over the slew limit on the extraction get a buffer of their own
# first, halfway between the driver and their centre. repair_design times
# the nets that it makes without parasitics, and left six scan enable
# pins of ingress run 27 1.4 ps over the limit at FF, 107 ps of wire from
# their buffer. At the pins' centre (ingress run 28) the long wire ended
# at the new buffer's input, 326 ps at SS.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_groups [dict create]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    # The report lists a net's driver too, when its own slew is over. Taken
    # among the buffer's loads, the driver moved onto the buffer's output
    # net: in top run 17 two buffers of u_regs were left with undriven
    # inputs and their output nets with two drivers. Only loads are split.
    if {[get_property $pin direction] ne "input"} continue
    dict lappend slew_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set slew_buffers 0
dict for {net_name pins} $slew_groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $pins]
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction==output"] 0]
    if {$driver ne ""} {
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
    } else {
        set port [lindex [[sta::sta_to_db_net [get_nets $net_name]] getBTerms] 0]
        set port_box [[lindex [$port getBPins] 0] getBBox]
        set driver_x [$port_box xMin]
        set driver_y [$port_box yMin]
    }
    set location [list [ord::dbu_to_microns [expr {round(($x / $count + $driver_x) / 2)}]] \
                       [ord::dbu_to_microns [expr {round(($y / $count + $driver_y) / 2)}]]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location $location \
        -buffer_name slew_split_${session}_$slew_buffers
    incr slew_buffers
}
puts "eco: [dict size $slew_groups] nets with pins over the slew limit, $slew_buffers buffers at their pins"
require_net_drivers $block "$session slew split"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# On extracted parasitics the hold margin only covers what a partition's
# hold can lose in flat timing. With the margin of the earlier stages,
# the ingress's FF session (runs 17 and 18) added 10 buffers at endpoints
# already at +7.7 ps, and their reroute took over an hour.
# A level may ask for more (ECO_HOLD_MARGIN, flow.mk): the ingress's input
# ports read +0.8 to +3 ps at FF in sign-off of ingress run 32 after a
# session that found no endpoint under 6 ps, and its ll_data pins missed
# hold by 0.5 ps in top run 17, where the top's clock reaches it a little
# apart.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -verbose

# Every input port drives buffers or delay cells only. The repairs can
# leave a port on logic (scan_in[2] of ingress run 25, on a 166 um net to
# its chain's first flop), and such a port gets its buffer back. A top
# port on a partition pin keeps its one wire (floorplan_top.tcl).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set logic 0
    set partition 0
    foreach load $loads {
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock]} { incr partition }
        if {![string match BUF* [$load_master getName]] && ![string match HB* [$load_master getName]]} {
            incr logic
        }
    }
    if {$logic == 0 || $partition > 0} continue
    if {[$port getName] in $clock_ports} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name port_buffer_${session}_$port_buffers
    puts "eco: buffer added at [$port getName]"
    incr port_buffers
}
puts "eco: $port_buffers input ports given a buffer again"

# Only new and resized cells may move in legalization. With every cell
# free, the placer shifted neighbours of the ingress's 40 new buffers
# (run 20), 1,060 nets lost their wires and the reroute began at 24,331
# violations. Cells of unchanged footprint are locked around it, so that
# swapped cells keep their places as well.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name]} continue
    if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A threshold-voltage swap keeps the cell's layout: the kit's L, R and SL
# views of a cell differ only in the implant layer, so its pins and
# obstructions stay where they were and its nets keep their wires. In
# bank run 15, rerouting the nets of 4,073 swapped cells with the rest
# (9,878 nets) left 144,130 violations after the router's first round.
# A cell keeps its wires only with the same pin-to-net connections as
# well: setup repair also swapped the pins of 97 top cells in top run 15,
# whose nets kept wires that ended on the wrong pins, and its reroute
# stopped twice on DRT-1231. Pin swaps are now left out of the repair.
#
# A level may reroute only the nets whose pins changed (ECO_REROUTE=pins):
# a cell that kept its place and footprint then gives up only the wires of
# the pins whose net changed. Otherwise every net of such a cell is
# rerouted: a flop that gained a hold buffer at D also gave up its clock
# net, and in top runs 18 and 19 the last session's reroute of u_regs'
# clock nets, which carry the tree's double-spaced rule through the south
# channel, kept 138 violations.
set reroute_pins [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "pins"}]
set changed_nets [dict create]
set swapped 0
set pin_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set state [cell_state $inst]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        if {$was eq $state} continue
        set same_place [expr {[lrange $was 1 2] eq [lrange $state 1 2]
                              && [footprint [lindex $was 0]] eq [footprint $master]}]
        if {$same_place && [lindex $was 3] eq [lindex $state 3]} {
            incr swapped
            continue
        }
        if {$reroute_pins && $same_place} {
            set old_pins [lindex $was 3]
            set new_pins [lindex $state 3]
            foreach connection [concat $old_pins $new_pins] {
                if {$connection in $old_pins && $connection in $new_pins} continue
                set net_name [string range $connection [expr {[string first = $connection] + 1}] end]
                if {$net_name eq ""} continue
                set net [$block findNet $net_name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed_nets [$net getName] $net
                }
            }
            incr pin_changes
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $swapped cells swapped in place, not listed"
if {$reroute_pins} {
    puts "eco: $pin_changes cells in place give up only the wires of changed pins"
}
puts "eco: [dict size $changed_nets] nets to reroute"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Every signal net left without a wire joins the reroute. The incremental
# global route gives up the wires of every net that it saw change, whatever
# the list above holds, and sign-off reads a net without wires as open.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] $net
        incr unwired
    }
}
puts "eco: $unwired more nets without wires after the incremental global route"

# The router saves its guides as routed, as the routing stage does. Without
# that, the next corner's session reads guides that no longer match the
# wires: the ingress's FF session (run 17) began at 10,587 violations for
# 194 rerouted nets, against 529 for 327 nets in the SS session that read
# the routing stage's database.
#
# The router can stop with DRT-1231 on a pin beside a moved cell, on a
# net that was not touched (the ingress's scan enable at a flop's SE pin).
# The wires of the nets named in the stage's log are removed as well, and
# the route runs again.
# The first SS session's route stops after a bounded number of rounds: in top
# run 13 it kept 328 spacing violations between clock nets and the supply
# rails through 64 rounds, and the FF session's route, which checks the
# whole die again, then ended at 0.
if {![info exists eco_route_end_iteration]} {
    set eco_route_end_iteration 64
}
if {$session eq "10_eco_slow"} {
    set eco_route_end_iteration [expr {min($eco_route_end_iteration, 16)}]
}
set log_file [string map {.run.tcl .log} [file tail [info script]]]
set attempt 0
while {[dict size $changed_nets]} {
    if {![catch {detailed_route -output_drc $report_dir/drc.rpt -save_guide_updates -verbose 1 \
                     -droute_end_iter $eco_route_end_iteration} message]} break
    incr attempt
    if {![string match *DRT-1231* $message] || $attempt > 3} {
        error $message
    }
    set file [open $log_file]
    set text [read $file]
    close $file
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set net [[$block findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: wires of [$net getName] removed for $pin"
        }
    }
}

# Violations left at the end of a later session's route are rerouted: in
# top run 18 the last session's 17 nets ended at 138 violations (spacing
# and shorts among the regs' clock and signal nets in the south channel)
# that 64 rounds did not change. The wires of every signal net that a
# violation names are removed and the route runs again, as it does after
# DRT-1231, at most twice. The first SS session keeps its bound, since
# the FF session's route checks the whole die again.
proc drc_violation_nets {block report} {
    set nets [dict create]
    if {![file exists $report]} { return $nets }
    set file [open $report]
    set text [read $file]
    close $file
    # The report escapes names as the database stores them.
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
    return $nets
}
proc drc_violation_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
if {$session ne "10_eco_slow" && [dict size $changed_nets]} {
    for {set retry 1} {$retry <= 2} {incr retry} {
        set left [drc_violation_count $report_dir/drc.rpt]
        if {$left == 0} break
        set nets [drc_violation_nets $block $report_dir/drc.rpt]
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: $left violations left, wires of [dict size $nets] nets removed, route again ($retry)"
        detailed_route -output_drc $report_dir/drc.rpt -save_guide_updates -verbose 1 \
            -droute_end_iter $eco_route_end_iteration
    }
    puts "eco: [drc_violation_count $report_dir/drc.rpt] violations at the end of the route"
}

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
require_net_drivers $block $session

write_db $::env(OUTPUT_DB)
