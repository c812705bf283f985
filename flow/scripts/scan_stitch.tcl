# ---------------------------------------------------------------------
# scan_stitch.tcl
# Stitches a partition's scan chains by location
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# =====================================================================
# Flops and chain ports
# =====================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [$box xMin] [$box yMin]]
    }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
    error "scan_stitch: $chain_count chains for [llength $flops] flops"
}

# =====================================================================
# Order by location
# =====================================================================

# Each chain takes a slice of the flops along the partition's long side,
# and runs through it row by row, turning at each row's end.
set core [$block getCoreArea]
set long_is_x [expr {[$core dx] >= [$core dy]}]
set along [expr {$long_is_x ? 1 : 2}]
set across [expr {$long_is_x ? 2 : 1}]
set flops [lsort -integer -index $along $flops]

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set report [open reports/scan_chains.rpt w]
puts $report [format "%-6s %8s  %-40s %s" chain length first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # serpentine through the slice
    set bands [dict create]
    foreach flop $slice {
        set band [expr {[lindex $flop $across] / ($long_is_x ? $row_height : 4 * $row_height)}]
        dict lappend bands $band $flop
    }
    set ordered {}
    set turn 0
    foreach band [lsort -integer [dict keys $bands]] {
        set members [lsort -integer -index $along [dict get $bands $band]]
        if {$turn} {
            set members [lreverse $members]
        }
        lappend ordered {*}$members
        set turn [expr {!$turn}]
    }

    # scan_in, through each flop's SI and QN, to scan_out
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach flop $ordered {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $scan_out disconnect
    $scan_out connect $previous

    puts $report [format "%-6d %8d  %-40s %s" $chain [llength $ordered] \
        [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}
close $report
puts "scan_stitch: [llength $flops] flops in $chain_count chains"
