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
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_restitch.tcl
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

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
