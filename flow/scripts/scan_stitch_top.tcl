# ---------------------------------------------------------------------
# scan_stitch_top.tcl
# Joins partition chains and top flops into top chains
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# Chains 0 to 6 run on core_clk and chain 7 on reg_clk.
set core_chains {0 1 2 3 4 5 6}
set register_chain 7

# =====================================================================
# Clock domain of each flop
# =====================================================================

proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set domain_flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $port]} {
        error "scan_stitch_top: [$inst getName] is clocked from '$port'"
    }
    set box [$inst getBBox]
    dict lappend domain_flops $port [list $inst [$box xMin] [$box yMin]]
}

# =====================================================================
# Order by location
# =====================================================================

# The top's flops lie in three channels, so rows across the die would
# make hops of 400 um from the west channel to the east one, which
# functional mode times too. The order runs down the west channel, along
# the south channel and up the east channel instead. A synchronizer's
# first stage goes just ahead of its second stage, so that it drives no
# other scan input and never ends a chain.
proc channel_order {flops block} {
    set core [$block getCoreArea]
    set west_edge [expr {[$core xMin] + [$core dx] / 6}]
    set east_edge [expr {[$core xMax] - [$core dx] / 6}]
    set south_edge [expr {[$core yMin] + [$core dy] / 12}]
    set west {}
    set south {}
    set east {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$y < $south_edge && $x >= $west_edge && $x <= $east_edge} {
            lappend south $flop
        } elseif {$x < ([$core xMin] + [$core xMax]) / 2} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    return [concat [lsort -integer -decreasing -index 2 $west] \
                   [lsort -integer -index 1 $south] \
                   [lsort -integer -index 2 $east]]
}

proc keep_synchronizers {flops} {
    set first_stages {}
    set others {}
    foreach flop $flops {
        if {[regexp {stage1} [[lindex $flop 0] getName]]} {
            lappend first_stages $flop
        } else {
            lappend others $flop
        }
    }
    set ordered {}
    set first_names [lmap entry $first_stages {[lindex $entry 0] getName}]
    foreach flop $others {
        set name [[lindex $flop 0] getName]
        # the second stage keeps the name of the synchronizer's output
        if {[regsub {(stage2|sync_out)(\\?\[|\$)} $name {stage1\2} first_name]} {
            set index [lsearch -exact $first_names $first_name]
            if {$index >= 0} {
                lappend ordered [lindex $first_stages $index]
                set first_stages [lreplace $first_stages $index $index]
                set first_names [lreplace $first_names $index $index]
            }
        }
        lappend ordered $flop
    }
    if {[llength $first_stages]} {
        error "scan_stitch_top: [llength $first_stages] first stages without a second"
    }
    return $ordered
}


# =====================================================================
# Partition chains
# =====================================================================

# Lengths from each partition's own chain report, for balance.
set segments {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $partition_models [$master getName]] < 0} continue
    set chain_report $::env(FLOW_BUILD)/[$master getName]/reports/scan_chains.rpt
    set lengths [dict create]
    set file [open $chain_report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $file
    dict for {chain length} $lengths {
        lappend segments [list $inst $chain $length [lindex [$inst getLocation] 1]]
    }
}

# Longest first, each to the shortest chain so far.
set loads [dict create]
set assigned [dict create]
foreach chain $core_chains {
    dict set loads $chain 0
    dict set assigned $chain {}
}
foreach segment [lsort -integer -decreasing -index 2 $segments] {
    set shortest [lindex $core_chains 0]
    foreach chain $core_chains {
        if {[dict get $loads $chain] < [dict get $loads $shortest]} {
            set shortest $chain
        }
    }
    dict incr loads $shortest [lindex $segment 2]
    dict lappend assigned $shortest $segment
}

# =====================================================================
# Top flops share
# =====================================================================

set core_flops [keep_synchronizers [channel_order [dict get $domain_flops core_clk] $block]]
set total [llength $core_flops]
dict for {chain load} $loads {
    incr total $load
}
set target [expr {int(ceil($total / double([llength $core_chains])))}]

set top_segments [dict create]
set next 0
foreach chain $core_chains {
    set count [expr {max(0, $target - [dict get $loads $chain])}]
    if {$chain eq [lindex $core_chains end]} {
        set count [expr {[llength $core_flops] - $next}]
    }
    set count [expr {min($count, [llength $core_flops] - $next)}]
    # a first stage never closes a share
    while {$count > 0 && [regexp {stage1} [[lindex $core_flops [expr {$next + $count - 1}] 0] getName]]} {
        incr count
    }
    dict set top_segments $chain [lrange $core_flops $next [expr {$next + $count - 1}]]
    incr next $count
}
dict set top_segments $register_chain \
    [keep_synchronizers [channel_order [dict get $domain_flops reg_clk] $block]]

# =====================================================================
# Stitch
# =====================================================================

proc connect_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc chain_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set report [open reports/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s  %s" chain length top_flops partitions]
foreach chain [concat $core_chains $register_chain] {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    set length 0
    foreach flop [dict get $top_segments $chain] {
        connect_input [[lindex $flop 0] findITerm SI] $previous
        set previous [[[lindex $flop 0] findITerm QN] getNet]
        incr length
    }
    set names {}
    if {[dict exists $assigned $chain]} {
        foreach segment [lsort -integer -index 3 [dict get $assigned $chain]] {
            lassign $segment inst index segment_length
            connect_input [$inst findITerm "scan_in\[$index\]"] $previous
            set output [$inst findITerm "scan_out\[$index\]"]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [chain_net $block "scan_[$inst getName]_$index"]
                $output connect $previous
            }
            incr length $segment_length
            lappend names "[$inst getName]/$index"
        }
    }
    $scan_out disconnect
    $scan_out connect $previous
    puts $report [format "%-6d %8d %8d  %s" $chain $length \
        [llength [dict get $top_segments $chain]] [join $names " "]]
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
puts "scan_stitch_top: [llength [dict get $top_segments $register_chain]] reg_clk flops, \
      [llength $core_flops] core_clk flops, [llength $segments] partition chains"
