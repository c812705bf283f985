# ---------------------------------------------------------------------
# scan_restitch.tcl
# Restitches a partition's scan chains leaf by leaf
# ---------------------------------------------------------------------

# Chains stitched by location before the tree link flops on different
# clock leaves. After the bank's tree (run 10), 3,577 of its 6,871 links
# between leaves missed hold at FF and none of the 3,121 links within a
# leaf did. The chains are stitched again here with each leaf's flops
# in one run, so that only the links between leaves need delay cells.

set block [ord::get_db_block]

# =====================================================================
# Flops by clock leaf
# =====================================================================

set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "scan_restitch: [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [$leaf getName] [list $inst $x $y]
    incr flop_count
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || $flop_count < $chain_count} {
    error "scan_restitch: $chain_count chains for $flop_count flops"
}

# =====================================================================
# Chain ends
# =====================================================================

# A chain starts on the net that reaches the first SI through the input
# port's buffers, and ends on the pin that feeds the output port's
# buffers, so that those buffers stay in use.
# The first net is the scan input port's own, so an input port on the net
# is allowed; any other port stops the walk. Bank run 20 refused the port
# net for its port, so every chain began on the port itself and the
# restitch removed the port buffers, which left scan_in[2] on a flop's SI
# with no buffer (sign-off's port buffer item).
proc buffer_load {net} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            return ""
        }
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || ![$load isInputSignal]} {
        return ""
    }
    return $load
}

# A buffer counts as the port's only while its net feeds nothing else:
# repair can hang logic on a buffer that also drives the port, and in
# bank run 15 the restitch moved such a buffer to the chain's new last
# flop, so that u_pick read another flop's output (equivalence failure).
proc buffer_driver {net} {
    set sinks [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks != 1} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                return [[$term getInst] findITerm A]
            }
            return ""
        }
    }
    return ""
}

set starts {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_restitch: scan_in\[$chain\] is not connected"
    }
    set buffer [buffer_load $net]
    while {$buffer ne ""} {
        set net [[[$buffer getInst] findITerm Y] getNet]
        set buffer [buffer_load $net]
    }
    lappend starts $net

    set end [$block findBTerm "scan_out\[$chain\]"]
    set net [$end getNet]
    set buffer [buffer_driver $net]
    while {$buffer ne ""} {
        set end $buffer
        set buffer [buffer_driver [$buffer getNet]]
    }
    lappend ends $end
}

# =====================================================================
# Order
# =====================================================================

# Leaves are visited in strips of 20 um along the long side, up and
# down the short side in turn. A leaf's flops follow in the direction of
# travel.
set core [$block getCoreArea]
set long_is_x [expr {[$core dx] >= [$core dy]}]
set along [expr {$long_is_x ? 1 : 2}]
set across [expr {$long_is_x ? 2 : 1}]
set strip [ord::microns_to_dbu 20]

set groups {}
dict for {leaf flops} $leaves {
    set sum_along 0
    set sum_across 0
    foreach flop $flops {
        incr sum_along [lindex $flop $along]
        incr sum_across [lindex $flop $across]
    }
    set count [llength $flops]
    lappend groups [list $leaf [expr {$sum_along / $count}] [expr {$sum_across / $count}]]
}

set strips [dict create]
foreach group $groups {
    dict lappend strips [expr {[lindex $group 1] / $strip}] $group
}

set ordered {}
set upward 1
foreach index [lsort -integer [dict keys $strips]] {
    set members [lsort -integer -index 2 [dict get $strips $index]]
    if {!$upward} {
        set members [lreverse $members]
    }
    foreach group $members {
        set flops [lsort -integer -index $across [dict get $leaves [lindex $group 0]]]
        if {!$upward} {
            set flops [lreverse $flops]
        }
        lappend ordered {*}$flops
    }
    set upward [expr {!$upward}]
}

# =====================================================================
# Chains
# =====================================================================

# By default the order above is cut into equal slices, one a chain. A
# level that sets scan_chain_fold instead gives each chain a band of
# leaves across the short side, in the order of its ports, with about
# the same number of flops in each: the chain runs out from its ports'
# edge along the half of its band nearer its scan input and comes back
# along the other half, so that both its ends lie by its ports.
set chain_flops {}
if {[info exists ::scan_chain_fold] && $::scan_chain_fold} {
    proc port_center {block name} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            error "scan_restitch: $name has no pin"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set pin_along  [expr {$long_is_x ? 0 : 1}]
    set pin_across [expr {$long_is_x ? 1 : 0}]
    set ports {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_pin  [port_center $block "scan_in\[$chain\]"]
        set out_pin [port_center $block "scan_out\[$chain\]"]
        lappend ports [list $chain \
            [expr {([lindex $in_pin $pin_across] + [lindex $out_pin $pin_across]) / 2}] \
            [lindex $in_pin $pin_across] [lindex $out_pin $pin_across] [lindex $out_pin $pin_along]]
    }
    set ports [lsort -integer -index 1 $ports]
    set middle [expr {$long_is_x ? ([$core xMin] + [$core xMax]) / 2 : ([$core yMin] + [$core yMax]) / 2}]
    set outward [expr {[lindex $ports 0 4] < $middle}]

    set target [expr {double($flop_count) / $chain_count}]
    set bands {}
    set band {}
    set band_flops 0
    set done_flops 0
    foreach group [lsort -integer -index 2 $groups] {
        set count [llength [dict get $leaves [lindex $group 0]]]
        if {[llength $bands] < $chain_count - 1 && $band_flops > 0
            && $done_flops + $band_flops + $count / 2.0 > ([llength $bands] + 1) * $target} {
            lappend bands $band
            incr done_flops $band_flops
            set band {}
            set band_flops 0
        }
        lappend band $group
        incr band_flops $count
    }
    lappend bands $band
    if {[llength $bands] != $chain_count} {
        error "scan_restitch: [llength $bands] bands of leaves for $chain_count chains"
    }

    array set by_chain {}
    foreach band $bands port $ports {
        set total 0
        foreach group $band {
            incr total [llength [dict get $leaves [lindex $group 0]]]
        }
        set low {}
        set high {}
        set seen 0
        foreach group [lsort -integer -index 2 $band] {
            if {$seen < $total / 2.0} {
                lappend low $group
            } else {
                lappend high $group
            }
            incr seen [llength [dict get $leaves [lindex $group 0]]]
        }
        if {[lindex $port 2] <= [lindex $port 3]} {
            set halves [list $low $outward $high [expr {!$outward}]]
        } else {
            set halves [list $high $outward $low [expr {!$outward}]]
        }
        set flops {}
        foreach {half forward} $halves {
            set members [lsort -integer -index 1 $half]
            if {!$forward} {
                set members [lreverse $members]
            }
            foreach group $members {
                set leaf_flops [lsort -integer -index $along [dict get $leaves [lindex $group 0]]]
                if {!$forward} {
                    set leaf_flops [lreverse $leaf_flops]
                }
                lappend flops {*}$leaf_flops
            }
        }
        set by_chain([lindex $port 0]) $flops
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend chain_flops $by_chain($chain)
    }
    # The folded ends lie by the ports, so each chain starts and ends on
    # the port's own buffer, and the wire buffers that the repair put on
    # the way to the old ends are left without load and removed below. In
    # bank run 29 the last flop of chain 3 drove the first of three wire
    # buffers at the old end, 300 um east, and scan_out[3] missed its
    # budget by 689 ps after the tree.
    set starts {}
    set ends {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set buffer [buffer_load $net]
        if {$buffer ne ""} {
            set net [[[$buffer getInst] findITerm Y] getNet]
        }
        lappend starts $net
        set end [$block findBTerm "scan_out\[$chain\]"]
        set buffer [buffer_driver [$end getNet]]
        if {$buffer ne ""} {
            set end $buffer
        }
        lappend ends $end
    }
    puts "scan_restitch: chains folded in $chain_count bands"
} else {
    set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend chain_flops [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    }
}

# =====================================================================
# Stitch
# =====================================================================

set report [open reports/scan_restitch.rpt w]
puts $report [format "%-6s %8s %8s  %-40s %s" chain length leaves first last]
set links_between 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [lindex $chain_flops $chain]
    set previous [lindex $starts $chain]
    set previous_leaf ""
    set slice_leaves 0
    foreach flop $slice {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
            incr slice_leaves
            if {$previous_leaf ne ""} {
                incr links_between
            }
        }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
    }
    set end [lindex $ends $chain]
    $end disconnect
    $end connect $previous

    puts $report [format "%-6d %8d %8d  %-40s %s" $chain [llength $slice] $slice_leaves \
        [[lindex $slice 0 0] getName] [[lindex $slice end 0] getName]]
}
close $report

# Buffers that served only the old links are removed.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [$output getBTerms] ne "")} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}

puts "scan_restitch: $removed unloaded buffers removed"
puts "scan_restitch: $flop_count flops on [dict size $leaves] leaves in $chain_count chains,\
      $links_between links between leaves"
