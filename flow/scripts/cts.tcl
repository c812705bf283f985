# ---------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at SS and FF
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir reports

set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# The platform's clock wire estimate is for M2. The tree is routed on M4
# to M6, and M5 is the layer it mostly takes.
set_wire_rc -clock -layer M5

# =====================================================================
# Memory clock pins off the tree
# =====================================================================

# The tree builder would give the memories a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off here
# and hung on the nearest register leaf once the tree stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $partition_models [$master getName]] >= 0} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend memory_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# =====================================================================
# Memory row kept clear of the tree
# =====================================================================

# Over a memory only M5 and M6 are free, so a clock wire that runs east
# to west inside a row of memories must take M6 or go round the row,
# which the placement estimate does not see. A level that sets
# clock_memory_margin keeps every tree buffer out of its memories' bounding
# box, grown by the halo and by that margin above and below, while the
# tree is built. Its wires then cross the row only north to south.
set clock_keepout ""
if {[info exists clock_memory_margin]} {
    set memory_boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [lsearch -exact $partition_models [$master getName]] < 0} {
            lappend memory_boxes [$inst getBBox]
        }
    }
    if {[llength $memory_boxes]} {
        set halo [ord::microns_to_dbu $macro_halo]
        set margin [ord::microns_to_dbu $clock_memory_margin]
        set core [$block getCoreArea]
        set keepout_x1 [expr {max([$core xMin], [tcl::mathfunc::min {*}[lmap box $memory_boxes {$box xMin}]] - $halo)}]
        set keepout_x2 [expr {min([$core xMax], [tcl::mathfunc::max {*}[lmap box $memory_boxes {$box xMax}]] + $halo)}]
        set keepout_y1 [expr {max([$core yMin], [tcl::mathfunc::min {*}[lmap box $memory_boxes {$box yMin}]] - $halo - $margin)}]
        set keepout_y2 [expr {min([$core yMax], [tcl::mathfunc::max {*}[lmap box $memory_boxes {$box yMax}]] + $halo + $margin)}]
        set clock_keepout [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
        set row_top [expr {$keepout_y2 - $margin}]
        set keepout_top $keepout_y2

        # Memories side by side, halos included, west to east.
        set memory_spans {}
        foreach box [lsort -integer -index 0 [lmap box $memory_boxes {list [$box xMin] [$box xMax]}]] {
            lassign $box x1 x2
            set x1 [expr {$x1 - $halo}]
            set x2 [expr {$x2 + $halo}]
            if {[llength $memory_spans] && $x1 <= [lindex $memory_spans end 1]} {
                lset memory_spans end 1 [expr {max($x2, [lindex $memory_spans end 1])}]
            } else {
                lappend memory_spans [list $x1 $x2]
            }
        }
        puts [format "cts: tree kept out of (%.2f %.2f) to (%.2f %.2f)" \
                  [ord::dbu_to_microns $keepout_x1] [ord::dbu_to_microns $keepout_y1] \
                  [ord::dbu_to_microns $keepout_x2] [ord::dbu_to_microns $keepout_y2]]
    }
}

# =====================================================================
# Clock tree
# =====================================================================

# The builder's double-spaced rule on the root nets of the bank's 426
# gated clocks sent global route into rounds that dropped the rule from a
# dozen nets at a time, each round taking minutes, so no rule is applied.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

# The builder moves a buffer out of the keep-out to its nearest edge,
# which for a row on the south edge is often the core's edge. Every tree
# buffer still in the row goes to the keep-out's north edge instead.
proc clear_row {} {
    global block keepout_x1 keepout_x2 keepout_top
    set moved 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK" || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match clkbuf_memory_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $keepout_x1 && $x <= $keepout_x2 && $y < $keepout_top} {
            $inst setLocation $x $keepout_top
            incr moved
        }
    }
    return $moved
}
if {$clock_keepout ne ""} {
    puts "cts: [clear_row] tree buffers moved out of the memory row"
}

# Each memory gets a strong clock buffer of its own beside its clock pins
# (50 fF), fed from the net above the nearest register leaf. Hung on a
# leaf directly, a memory was clocked 100 ps after the flops. The leaf
# must hang on the memory's own clock through buffers alone, since a
# leaf behind a clock gate would gate the memory too.
set memory_clock [lindex $memory_clock_pins 0 1]
foreach entry $memory_clock_pins {
    if {[lindex $entry 1] ne $memory_clock} {
        error "cts: memories on more than one clock net"
    }
}
proc buffered_from {net root} {
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {![buffered_from [[$inst findITerm A] getNet] $memory_clock]} continue
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach load [$net getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
    }
}

set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set memories [lsort -unique [lmap entry $memory_clock_pins {[lindex $entry 0] getInst}]]
set index 0
foreach memory $memories {
    set pin_box [[$memory findITerm rclk] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [$memory getName]"
    }

    # Just outside the pin side, which faces the logic gap.
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$memory findITerm $pin] connect $net
    }
    set memory_box [$memory getBBox]
    set offset [ord::microns_to_dbu 1.5]
    set buffer_x [expr {$x <= [$memory_box xMin] + $offset ? [$memory_box xMin] - 2 * $offset : [$memory_box xMax] + $offset}]
    set core [$block getCoreArea]
    set buffer_x [expr {max([$core xMin], min($buffer_x, [$core xMax] - [$memory_buffer getWidth]))}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "cts: $index memories on clock buffers of their own"

# =====================================================================
# Sinks far from their leaf
# =====================================================================

# The builder hung one flop of the ingress on a leaf buffer 121 um away,
# and it was clocked 68 ps after the mean of the port registers (ingress
# run 11). A sink more than 30 um from its leaf buffer moves to the
# nearest leaf under the same clock, gated or not, if that one is at most
# half as far.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set sink_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_memory_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend sinks $load
        }
    }
    if {[llength $sinks]} {
        lappend sink_leaves [list $inst $net [clock_root [[$inst findITerm A] getNet]] $sinks]
    }
}

set far_limit [ord::microns_to_dbu 30]
set moved 0
foreach leaf $sink_leaves {
    lassign $leaf inst net root sinks
    lassign [$inst getLocation] leaf_x leaf_y
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance <= $far_limit} continue
        set best ""
        set best_distance [expr {$distance / 2}]
        foreach other $sink_leaves {
            lassign $other other_inst other_net other_root
            if {$other_root ne $root || $other_inst eq $inst} continue
            lassign [$other_inst getLocation] other_x other_y
            set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_distance < $best_distance} {
                set best $other_net
                set best_distance $other_distance
            }
        }
        if {$best ne ""} {
            $sink disconnect
            $sink connect $best
            incr moved
        }
    }
}
puts "cts: $moved sinks moved to a nearer leaf"

# =====================================================================
# Clock nets split at the memory row
# =====================================================================

# A net with sinks in two gaps of the memory row, or in a gap and beside
# the row, would still run through the row. Such a net keeps its largest
# group of sinks, and each other group gets a copy of the driving buffer
# on the same input, placed just north of the keep-out above the group.
proc row_region {inst} {
    global row_top memory_spans
    if {[[$inst getMaster] isBlock]} {
        return north
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] >= $row_top} {
        return north
    }
    set region 0
    foreach span $memory_spans {
        if {$x < [lindex $span 0]} break
        incr region
    }
    return $region
}

set gap_buffers 0
proc split_at_row {} {
    global block keepout_top gap_buffers
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        array unset groups
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set region [row_region [$iterm getInst]]
            if {$region ne "north"} {
                lappend groups($region) $iterm
            }
        }
        set keep [row_region $driver_inst]
        if {$keep eq "north"} {
            set keep ""
            set most 0
            foreach region [array names groups] {
                if {[llength $groups($region)] > $most} {
                    set keep $region
                    set most [llength $groups($region)]
                }
            }
        }
        set input [[$driver_inst findITerm A] getNet]
        foreach region [array names groups] {
            if {$region eq $keep} continue
            set buffer [odb::dbInst_create $block $master clkbuf_gap_$gap_buffers]
            set gap_net [odb::dbNet_create $block clknet_gap_$gap_buffers]
            $gap_net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $gap_net
            set x 0
            foreach iterm $groups($region) {
                set x [expr {$x + [lindex [[$iterm getInst] getLocation] 0]}]
                $iterm disconnect
                $iterm connect $gap_net
            }
            $buffer setLocation [expr {$x / [llength $groups($region)]}] $keepout_top
            $buffer setPlacementStatus PLACED
            incr gap_buffers
            incr split
        }
    }
    return $split
}

if {$clock_keepout ne ""} {
    puts "cts: [split_at_row] clock nets split at the memory row"
}

# =====================================================================
# Branch balance
# =====================================================================

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree is built, and again once the
# balance has moved that mean.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ingress's tree left one flop 121 um from its leaf buffer, with a
# clock slew of 122 ps at TT against sign-off's 60, which the default
# wire limit (151 um) let pass. Long wires are buffered ahead of the
# balance, so that it sees their delay.
repair_clock_nets -max_wire_length 60
if {$clock_keepout ne ""} {
    puts "cts: [clear_row] wire buffers moved out of the memory row"
    puts "cts: [split_at_row] clock nets split at the memory row"
}
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_restitch.tcl
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

if {$clock_keepout ne ""} {
    odb::dbBlockage_destroy $clock_keepout
}
detailed_placement
estimate_parasitics -placement
write_db 7_cts_tree.odb
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_skew > reports/cts_skew.rpt
set report_dir reports/cts_tree
source $::env(PROJECT_ROOT)/flow/scripts/timing_reports.tcl
unset report_dir
unset_case_analysis [get_ports {scan_en test_mode}]

# =====================================================================
# Setup repair with the tree
# =====================================================================

# On the bank, setup repair with both corners loaded ran for over an
# hour without ending, so a level may leave setup to the ECO on the
# routed database (CTS_SETUP_REPAIR=0). Hold is repaired in the sessions
# that follow (hold.tcl), one corner each.
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $max_utilization -max_passes 50
    detailed_placement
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
