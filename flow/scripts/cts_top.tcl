# ---------------------------------------------------------------------
# cts_top.tcl
# Top clock trunks to partition pins and channel flops
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_wire_rc -clock -layer M5

# =====================================================================
# Floorplan as placed
# =====================================================================

# Top cells have rows only in the west, south and east channels, so
# every trunk runs along a channel center line.
proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core      [$block getCoreArea]
set port      [lindex [$block findBTerm core_clk] 0]
set clock_net [$port getNet]
lassign [box_center [$port getBBox]] port_x port_y

set bank_pins {}
set bank_west  [$core xMax]
set bank_east  [$core xMin]
set bank_south [$core yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rxcm_bank"} {
        lappend bank_pins [$inst findITerm core_clk]
        set bank_west  [expr {min($bank_west, [[$inst getBBox] xMin])}]
        set bank_east  [expr {max($bank_east, [[$inst getBBox] xMax])}]
        set bank_south [expr {min($bank_south, [[$inst getBBox] yMin])}]
    } elseif {$master eq "rxcm_ingress"} {
        set ingress_pin [$inst findITerm core_clk]
        set ingress_east [[$inst getBBox] xMax]
    }
}
set west_x  [expr {($ingress_east + $bank_west) / 2}]
set east_x  [expr {($bank_east + [$core xMax]) / 2}]
set south_y [expr {([$core yMin] + $bank_south) / 2}]

# =====================================================================
# Trunk cells
# =====================================================================

# On M5, 60 um of clock wire adds about 15 ps at SS and up to 50 ps of
# slew at the next repeater, so trunk repeaters stand no further apart
# than that. The trunk runs at 0.55 to 0.65 ps/um whatever the pitch,
# and the distance from the port to the farthest bank pin sets the top's
# insertion delay.
set trunk_buffer   BUFx12f_ASAP7_75t_SL
set repeater_pitch [ord::microns_to_dbu 60]
array unset buffer_count

proc add_buffer {prefix point input} {
    global block trunk_buffer buffer_count
    set name ${prefix}_[incr buffer_count($prefix)]
    set master [[ord::get_db] findMaster $trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $output
}

# A route from the start through the given corners to its end, with
# repeaters spread evenly where it is longer than the pitch and one
# buffer at the end. Returns that buffer's output net.
proc add_route {prefix input start corners end} {
    global repeater_pitch
    set path [concat [list $start] $corners [list $end]]
    set legs {}
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set steps [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set distance [expr {double($length) * $step / $steps}]
        foreach leg $legs {
            lassign $leg from to leg_length
            if {$distance <= $leg_length} break
            set distance [expr {$distance - $leg_length}]
        }
        set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
        set point [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}] \
                        [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]]
        set input [add_buffer $prefix $point $input]
    }
    return [add_buffer $prefix $end $input]
}

proc midpoint {first last} {
    list [expr {([lindex $first 0] + [lindex $last 0]) / 2}] [expr {([lindex $first 1] + [lindex $last 1]) / 2}]
}

# One-dimensional H along a channel: each half of the points is fed from
# a buffer at its middle, down to one buffer at each point, so that all
# leaves see the same wire length. Returns the leaf nets in order.
proc add_tree {prefix input start points} {
    if {[llength $points] == 1} {
        return [list $input]
    }
    set leaves {}
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] {
        set middle [midpoint [lindex $part 0] [lindex $part end]]
        set net [add_route $prefix $input $start {} $middle]
        lappend leaves {*}[add_tree $prefix $net $middle $part]
    }
    return $leaves
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# =====================================================================
# Root
# =====================================================================

# The port sits on the south edge at the west channel. One root cell
# beside it feeds five arms: the bank tree, the ingress branch and the
# register trees of the west, south and east channels. The balance puts
# each arm's common delay at its input.
set root_point [list $port_x $south_y]
set root_net [add_buffer clk_root $root_point $clock_net]
set root_cell [[lindex [$root_net getITerms] 0] getInst]

# =====================================================================
# Partitions
# =====================================================================

# The bank tree ends in one leaf cell beside each pin, which loads
# 19 fF. The banks are the earliest sinks of the design, and their
# arrival plus the bank's insertion delay sets the arrival of every
# channel flop.
set bank_pins [lsort -command {apply {{a b} {
    expr {[lindex [box_center [$a getBBox]] 1] - [lindex [box_center [$b getBBox]] 1]}
}}} $bank_pins]
set bank_points [lmap pin $bank_pins {list $west_x [lindex [box_center [$pin getBBox]] 1]}]
set bank_middle [midpoint [lindex $bank_points 0] [lindex $bank_points end]]
set bank_root [add_route clk_bank $root_net $root_point [list [list $west_x $south_y]] $bank_middle]
foreach pin $bank_pins net [add_tree clk_bank $bank_root $bank_middle $bank_points] {
    move_pin $pin $net
}

# The ingress registers lie less deep than the banks', so its branch is
# delayed by the balance below.
lassign [box_center [$ingress_pin getBBox]] ingress_x ingress_y
move_pin $ingress_pin [add_buffer clk_ingress [list $west_x $ingress_y] $root_net]

# =====================================================================
# Channel flops
# =====================================================================

# The flops and clock gates left on the port net are grouped by channel
# and cut into stretches along it, a power of two of them so that the
# channel's tree stays balanced. The leaf cell of the channel's tree in
# the middle of each stretch is its tap, and the tree builder grows a
# local tree under every tap.
set tap_pitch [ord::microns_to_dbu 40]

# A tap with a few sinks, such as the merge's clock gates, drives them
# straight, because the tree builder would add two levels above them.
set direct_sinks 16

set register_sinks {west {} south {} east {}}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $root_cell} continue
    lassign [box_center [[$iterm getInst] getBBox]] x y
    if {$x < $bank_west} {
        dict lappend register_sinks west [list $iterm $y]
    } elseif {$x > $bank_east} {
        dict lappend register_sinks east [list $iterm $y]
    } else {
        dict lappend register_sinks south [list $iterm $x]
    }
}

# The east channel is reached along the south channel, the only way
# west to east below M7.
set arm_corners [list \
    west  [list [list $west_x $south_y]] \
    south {} \
    east  [list [list $east_x $south_y]]]

set tree_nets {}
set tap_count 0
dict for {channel sinks} $register_sinks {
    if {![llength $sinks]} continue
    set along [lmap sink $sinks {lindex $sink 1}]
    set low   [tcl::mathfunc::min {*}$along]
    set high  [tcl::mathfunc::max {*}$along]
    set count [expr {2 ** round(log(max(1.0, double($high - $low) / $tap_pitch)) / log(2))}]
    set width [expr {max(1.0, double($high - $low) / $count)}]

    set points {}
    for {set tap 0} {$tap < $count} {incr tap} {
        set middle [expr {round($low + ($tap + 0.5) * $width)}]
        lappend points [dict get [list west [list $west_x $middle] south [list $middle $south_y] \
                                      east [list $east_x $middle]] $channel]
        set tap_sinks($tap) {}
    }
    foreach sink $sinks {
        lassign $sink iterm position
        lappend tap_sinks([expr {min($count - 1, int(($position - $low) / $width))}]) $iterm
    }

    set middle [midpoint [lindex $points 0] [lindex $points end]]
    set arm [add_route clk_$channel $root_net $root_point [dict get $arm_corners $channel] $middle]
    set tap 0
    foreach tap_net [add_tree clk_$channel $arm $middle $points] {
        foreach iterm $tap_sinks($tap) {
            move_pin $iterm $tap_net
        }
        if {[llength $tap_sinks($tap)] > $direct_sinks} {
            lappend tree_nets [$tap_net getName]
        }
        incr tap
    }
    incr tap_count $count
}
global_connect
puts "cts_top: $tap_count taps on the register trunk"

# Trunk cells stand on the channel center lines and are legalized before
# the local trees are built round them.
detailed_placement -max_displacement {60 30}

# =====================================================================
# Local trees
# =====================================================================

# The gated clocks of the merge and the register block get trees only
# where they are listed, and so does the register clock.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set register_clock [$block findNet reg_clk]
if {$register_clock ne "NULL"} {
    lappend tree_nets [$register_clock getName]
}

clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -obstruction_aware \
    -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =====================================================================
# Balance to the partitions' insertion delay
# =====================================================================

# A partition pin counts as a sink at its arrival plus the partition's
# insertion delay, taken midway between the earliest and latest register
# in its model at this corner, because the model does not tell where its
# port registers lie. The latest sink sets the target. Going down the
# tree from the root, every branch whose latest sink is early by more
# than most of a delay cell gets delay cells at its input. Arrivals are
# read at the first corner loaded (SS).
proc model_insertion {block_name corner_name} {
    set file [open $::env(FLOW_BUILD)/$block_name/views/${block_name}_${corner_name}.lib]
    set text [read $file]
    close $file
    set found {}
    foreach path {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "${path};\\s*\[^\}\]*?values\\s*\\(\\s*\"(\[0-9.\]+)\"" $text -> value]} {
            error "cts_top: no $path in the $block_name model"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
}

# One delay cell adds about 17 ps at SS.
set balance_buffer BUFx2_ASAP7_75t_SL
set balance_step   16.0
set insertion {}
foreach block_name $partition_models {
    dict set insertion $block_name [model_insertion $block_name $corner]
}

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Offset of a clock sink (insertion delay for a partition, none for a
# flop), or empty for a tree cell.
proc sink_offset {iterm} {
    global insertion
    set master [[$iterm getInst] getMaster]
    if {[dict exists $insertion [$master getName]]} {
        return [dict get $insertion [$master getName]]
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        return 0.0
    }
    return ""
}

proc clock_children {net} {
    set sinks {}
    set nodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set offset [sink_offset $iterm]
        if {$offset ne ""} {
            lappend sinks [list [$iterm getName] $offset]
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend nodes [list $iterm [$other getNet]]
            }
        }
    }
    return [list $sinks $nodes]
}

proc collect_sinks {net} {
    global sinks_below
    lassign [clock_children $net] sinks nodes
    foreach node $nodes {
        lassign $node iterm output
        set sinks_below([$iterm getName]) [collect_sinks $output]
        lappend sinks {*}$sinks_below([$iterm getName])
    }
    return $sinks
}

proc latest {sinks} {
    set latest ""
    foreach sink $sinks {
        lassign $sink name offset
        set time [expr {[get_property [pin_of $name] arrival_max_rise] + $offset}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

array unset sinks_below
set all_sinks [collect_sinks $clock_net]
set latest_sink [latest $all_sinks]
puts [format "cts_top: latest sink %.1f ps, bank insertion %.1f ps, ingress insertion %.1f ps" \
          $latest_sink [dict get $insertion rxcm_bank] [dict get $insertion rxcm_ingress]]

set balance_count 0
proc balance_net {net} {
    global balance_target balance_buffer balance_step balance_count sinks_below
    lassign [clock_children $net] sinks nodes

    # Flops that share a tap with clock gates come out early, and get a
    # buffer of their own to be delayed behind.
    set early_sinks {}
    foreach sink $sinks {
        if {$balance_target - [latest [list $sink]] > 0.75 * $balance_step} {
            lappend early_sinks $sink
        }
    }
    if {[llength $early_sinks] && [llength $nodes]} {
        insert_buffer -buffer_cell $balance_buffer -buffer_name clk_delay_$balance_count \
            -net_name clk_delay_net_$balance_count -load_pins [lmap sink $early_sinks {pin_of [lindex $sink 0]}]
        incr balance_count
        set output [[[ord::get_db_block] findITerm [lindex $early_sinks 0 0]] getNet]
        $output setSigType CLOCK
        set iterm [[[$output getFirstOutput] getInst] findITerm A]
        set sinks_below([$iterm getName]) $early_sinks
        lappend nodes [list $iterm $output]
    }

    # Delay cells take load off the net, which speeds up the branches
    # left beside them, so the net is gone over until it settles.
    for {set round 0} {$round < 4} {incr round} {
        set settled 1
        foreach node $nodes {
            lassign $node iterm output
            set name [$iterm getName]
            set early [latest $sinks_below($name)]
            if {$early eq ""} continue
            set step $balance_step
            set count 0
            while {$balance_target - $early > 0.75 * $step && $count < 40} {
                insert_buffer -buffer_cell $balance_buffer -load_pins [pin_of $name] \
                    -buffer_name clk_delay_$balance_count -net_name clk_delay_net_$balance_count
                [$iterm getNet] setSigType CLOCK
                incr balance_count
                incr count
                set now [latest $sinks_below($name)]
                set step [expr {max(4.0, $now - $early)}]
                set early $now
                set settled 0
            }
        }
        if {$settled} break
    }
    foreach node $nodes {
        balance_net [lindex $node 1]
    }
}

# Delay cells are inserted in a stack at the branch input, and
# legalizing long chains adds wire, so a first pass stops short of the
# target and a second pass after legalizing finishes the job.
foreach short {15 0} {
    set balance_target [expr {$latest_sink - $short}]
    array unset sinks_below
    collect_sinks $clock_net
    balance_net $clock_net
    detailed_placement -max_displacement {60 30}
    estimate_parasitics -placement
}
puts "cts_top: $balance_count delay cells"

# =====================================================================
# Tree summary
# =====================================================================

set report [open reports/cts_tree.rpt w]
set flops {}
foreach sink $all_sinks {
    lassign $sink name offset
    set time [get_property [pin_of $name] arrival_max_rise]
    if {$offset == 0.0} {
        lappend flops $time
        continue
    }
    puts $report [format "%-22s pin %6.1f ps  registers %6.1f ps" \
                      [lindex [split $name /] 0] $time [expr {$time + $offset}]]
}
puts $report [format "%-22s min %6.1f  mean %6.1f  max %6.1f ps" "channel flops" \
                  [tcl::mathfunc::min {*}$flops] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
                  [tcl::mathfunc::max {*}$flops]]
set clock_cells 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_cells
    }
}
puts $report "clock cells            $clock_cells"
close $report
puts "cts_top: [llength $flops] channel flops, $clock_cells clock cells"

write_db 7_cts_tree.odb
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_skew > reports/cts_skew.rpt
set report_dir reports/cts_tree
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl
unset report_dir

# =====================================================================
# Setup repair with the tree
# =====================================================================

# Port budgets count from the mean register arrival, which the balance
# has moved, so the constraints are read again first. Hold is repaired
# in the sessions that follow (hold.tcl), one corner each.
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $max_utilization -max_passes 50
    detailed_placement -max_displacement {60 30}
}
optimize_mirroring
check_placement -verbose -report_file_name reports/cts_check_placement.rpt

# =====================================================================
# Reports in functional mode
# =====================================================================

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report_dir reports/cts
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl

write_db $::env(OUTPUT_DB)
