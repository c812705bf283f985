# ---------------------------------------------------------------------
# check_chains.tcl
# Scan chain structure of a placed or routed level
# ---------------------------------------------------------------------

# Run as: CHECK_DB=level.odb openroad -exit -no_init check_chains.tcl
# Prints one line a chain and a FAIL line for every fault, and exits 1
# on any fault.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults 0

proc fail {message} {
    global faults
    puts "FAIL chains: $message"
    incr faults
}

# =====================================================================
# Scan elements
# =====================================================================

# A scan flop, or a partition's chain input at the top.
proc scan_input {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]]} {
        return [expr {$pin eq "SI"}]
    }
    return [expr {[$master isBlock] && [string match scan_in* $pin]}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and chain outputs reached from a net through repeaters.
proc next_elements {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_input $iterm]} {
                lappend found [list pin $iterm]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Clock port of a flop, through clock gates and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return "unknown"
}

# =====================================================================
# Walk each chain
# =====================================================================

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}

set visited [dict create]
set chain 0
set chain_count 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set segments 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set elements [next_elements $net]
        if {[llength $elements] != 1} {
            fail "chain $chain: [llength $elements] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $elements 0] kind element
        if {$kind eq "port"} {
            set end $element
            break
        }
        set inst [$element getInst]
        if {[dict exists $visited [$inst getName]] && ![[$inst getMaster] isBlock]} {
            fail "chain $chain: [$inst getName] is reached twice"
            break
        }
        dict set visited [$inst getName] $chain
        set last $inst
        if {[[$inst getMaster] isBlock]} {
            set pin [[$element getMTerm] getName]
            set output [string map {scan_in scan_out} $pin]
            set net [[$inst findITerm $output] getNet]
            incr segments
            lappend domains "core_clk"
            if {$net eq "NULL"} {
                fail "chain $chain: [$inst getName]/$output is open"
            }
        } else {
            incr length
            lappend domains [clock_port $inst]
            set net [[$inst findITerm QN] getNet]
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    # At the top a chain may be made of partition chains alone: the
    # stitcher balances lengths, and with 16 bank chains over 7 core chains
    # three of them are full before the top's flops are shared out (top
    # run 17). A chain with neither is open.
    if {$length == 0 && $segments == 0} {
        fail "chain $chain holds no flop and no partition chain"
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1} {
        fail "chain $chain mixes clocks: $domains"
    }
    if {$last ne "" && [regexp {stage1} [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    puts [format "chain %d: %d flops of this level, %d partition chains, clock %s, last %s" \
              $chain $length $segments [join $domains ,] [expr {$last eq {} ? {-} : [$last getName]}]]
    incr chain
}
set chain_count $chain

set on_chains 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $visited [$inst getName]]} {
        incr on_chains
    }
}
if {$chain_count == 0} {
    fail "no scan_in port"
}
if {$on_chains != $flop_count} {
    fail "[expr {$flop_count - $on_chains}] of $flop_count scan flops are on no chain"
}

if {$faults} {
    puts "check_chains: $faults faults"
    exit 1
}
puts "pass chains: $chain_count chains hold all $flop_count scan flops"
