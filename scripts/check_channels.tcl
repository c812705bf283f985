# ---------------------------------------------------------------------
# check_channels.tcl
# Widths of the top's channels around the partitions
# ---------------------------------------------------------------------

# Usage: CHECK_DB=rxcm_top.odb openroad -exit -no_init check_channels.tcl

set spec_channel 12.0
set spec_partitions {rxcm_bank 4 rxcm_ingress 1}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL CHECK_DB names no file"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts "check_channels: [$block getName] from $::env(CHECK_DB)"

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# =====================================================================
# Partitions
# =====================================================================

set boxes {}
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $spec_partitions [$master getName]]} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr found [$master getName]
}
foreach {master count} $spec_partitions {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
        puts "FAIL the top holds $have instances of $master, not $count"
        exit 1
    }
}

# Partitions must lie in the core and apart, or no gap means anything.
# The core is snapped to the row and site grid while the partitions stand
# on the pin grid, so a partition may overhang the core by less than a
# row (top run 11: 0.018 um west, 0.126 um south, 0.240 um north), and it
# is clipped to the core for the gaps.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set names [dict keys $boxes]
foreach name $names {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set overhang [expr {max([$core xMin] - $x0, [$core yMin] - $y0, $x1 - [$core xMax], $y1 - [$core yMax])}]
    if {$overhang >= $row_height} {
        fail [format "%s reaches %.3f um outside the core" $name [expr {double($overhang) / $dbu}]]
    }
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    dict set boxes $name [list $x0 $y0 $x1 $y1]
    foreach other $names {
        if {[string compare $name $other] >= 0} continue
        lassign [dict get $boxes $other] u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            fail "$name overlaps $other"
        }
    }
}
if {$failures} {
    puts "check_channels: $failures failures"
    exit 1
}

# =====================================================================
# Gaps facing each partition side
# =====================================================================

# Nearest partition or core edge across each side, over a shared span.
puts [format "%-12s %-6s %-12s %9s" Partition Side Facing "Gap um"]
foreach name $names {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set sides [list \
        west  [expr {$x0 - [$core xMin]}] \
        east  [expr {[$core xMax] - $x1}] \
        south [expr {$y0 - [$core yMin]}] \
        north [expr {[$core yMax] - $y1}]]
    set facing [dict create west core east core south core north core]
    foreach other $names {
        if {$other eq $name} continue
        lassign [dict get $boxes $other] u0 v0 u1 v1
        set rows_shared [expr {min($y1, $v1) > max($y0, $v0)}]
        set columns_shared [expr {min($x1, $u1) > max($x0, $u0)}]
        foreach {side shared gap} [list \
            west  $rows_shared    [expr {$x0 - $u1}] \
            east  $rows_shared    [expr {$u0 - $x1}] \
            south $columns_shared [expr {$y0 - $v1}] \
            north $columns_shared [expr {$v0 - $y1}]] {
            if {$shared && $gap >= 0 && $gap < [dict get $sides $side]} {
                dict set sides $side $gap
                dict set facing $side $other
            }
        }
    }
    dict for {side gap} $sides {
        if {$gap > 0} {
            puts [format "%-12s %-6s %-12s %9.3f" $name $side [dict get $facing $side] [expr {double($gap) / $dbu}]]
        }
    }
}

# =====================================================================
# Widest channel
# =====================================================================

# A channel's width is the side of the largest square that fits in the
# free core. Where two channels meet, the square is as wide as the wider
# of them, so a junction is never taken for a wide channel.
proc fits {side} {
    global boxes core_box
    set half [expr {$side / 2.0}]
    lassign $core_box c0 d0 c1 d1
    set xs [list [expr {$c0 + $half}] [expr {$c1 - $half}]]
    set ys [list [expr {$d0 + $half}] [expr {$d1 - $half}]]
    if {[lindex $xs 0] >= [lindex $xs 1] || [lindex $ys 0] >= [lindex $ys 1]} {
        return {}
    }
    set grown {}
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend grown [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
        lappend xs [expr {$x0 - $half}] [expr {$x1 + $half}]
        lappend ys [expr {$y0 - $half}] [expr {$y1 + $half}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]

    # A centre in the open middle of a grid cell is free when the cell
    # lies in the shrunk core and in no grown partition.
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        if {$x <= $c0 + $half || $x >= $c1 - $half} continue
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            if {$y <= $d0 + $half || $y >= $d1 - $half} continue
            set free 1
            foreach box $grown {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $x $y]
            }
        }
    }
    return {}
}

set low 0.0
set high [expr {double(min([$core dx], [$core dy]))}]
set where {}
while {$high - $low > 0.5} {
    set middle [expr {($low + $high) / 2.0}]
    set centre [fits $middle]
    if {[llength $centre]} {
        set low $middle
        set where $centre
    } else {
        set high $middle
    }
}
set widest [expr {$low / $dbu}]
set place [expr {[llength $where] ? [format " near (%.1f, %.1f)" \
    [expr {[lindex $where 0] / $dbu}] [expr {[lindex $where 1] / $dbu}]] : ""}]

if {[llength [fits [expr {($spec_channel + 0.001) * $dbu}]]]} {
    fail [format "widest channel %.3f um%s, at most %.1f" $widest $place $spec_channel]
} else {
    puts [format "pass widest channel %.3f um%s, at most %.1f" $widest $place $spec_channel]
}

if {$failures} {
    puts "check_channels: $failures failures"
    exit 1
}
puts "check_channels: PASS"
exit 0
