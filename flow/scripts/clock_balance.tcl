# ---------------------------------------------------------------------
# clock_balance.tcl
# Delays early clock branches to the latest sinks
# ---------------------------------------------------------------------

# The tree builder balances the gated branches (one clock gate for each
# enable) only coarsely: after the bank's tree the registers' arrivals
# spread from 171 to 384 ps at SS, and the early gated flops gave most
# of the hold misses. Going down the built tree, each branch whose latest
# sink is early by more than one buffer gets a chain of delay buffers at
# its input, so that it ends near the target. Arrivals are read at the
# first corner loaded (SS).

# =====================================================================
# Tree as built
# =====================================================================

set balance_buffer  [expr {[info exists balance_buffer] ? $balance_buffer : "BUFx2_ASAP7_75t_SL"}]
set balance_percent [expr {[info exists balance_percent] ? $balance_percent : 97}]
set balance_limit   [expr {[info exists balance_limit] ? $balance_limit : 16}]

proc clock_sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] in {rclk wclk}}]
    }
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Children of a clock net: sink pins, and the tree cells it drives with
# their output nets.
proc clock_children {net} {
    set sinks {}
    set nodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_sink_pin $iterm]} {
            lappend sinks [$iterm getName]
            continue
        }
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne ""} {
                set output [$other getNet]
            }
        }
        if {$output ne ""} {
            lappend nodes [list [$iterm getName] $output $iterm]
        }
    }
    return [list $sinks $nodes]
}

# Sinks below each node, gathered once.
proc clock_collect {net} {
    global sinks_below
    lassign [clock_children $net] sinks nodes
    set all $sinks
    foreach node $nodes {
        lassign $node pin output
        set below [clock_collect $output]
        set sinks_below($pin) $below
        lappend all {*}$below
    }
    return $all
}

# Database names carry escaped brackets already. Others are escaped
# here, or get_pins would read them as a pattern.
proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

proc sink_arrival {pin} {
    get_property [pin_of $pin] arrival_max_rise
}

proc latest_below {pin} {
    global sinks_below
    set latest ""
    foreach sink $sinks_below($pin) {
        set arrival [sink_arrival $sink]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

set clock_net [[lindex [[ord::get_db_block] findBTerm core_clk] 0] getNet]
array unset sinks_below
set all_sinks [clock_collect $clock_net]
set arrivals [lsort -real [lmap sink $all_sinks {sink_arrival $sink}]]
set sink_count [llength $arrivals]
set balance_target [lindex $arrivals [expr {int($sink_count * $balance_percent / 100.0)}]]
puts [format "clock balance: %d sinks from %.1f to %.1f ps, target %.1f ps" \
          $sink_count [lindex $arrivals 0] [lindex $arrivals end] $balance_target]

# =====================================================================
# Delay chains, top down
# =====================================================================

set balance_inserted 0
proc balance_net {net} {
    global balance_target balance_buffer balance_limit balance_inserted
    lassign [clock_children $net] sinks nodes
    foreach node $nodes {
        lassign $node pin output iterm
        set latest [latest_below $pin]
        if {$latest eq ""} continue
        set step $balance_limit
        set count 0
        while {$balance_target - $latest > 0.75 * $step && $count < 24} {
            insert_buffer -buffer_cell $balance_buffer -load_pins [pin_of $pin] \
                -buffer_name clkbal_$balance_inserted -net_name clkbal_net_$balance_inserted
            [$iterm getNet] setSigType CLOCK
            incr balance_inserted
            incr count
            set now [latest_below $pin]
            set step [expr {max(4.0, $now - $latest)}]
            set latest $now
        }
        balance_net $output
    }
}
balance_net $clock_net

set arrivals [lsort -real [lmap sink $all_sinks {sink_arrival $sink}]]
puts [format "clock balance: %d delay buffers, sinks now from %.1f to %.1f ps" \
          $balance_inserted [lindex $arrivals 0] [lindex $arrivals end]]
