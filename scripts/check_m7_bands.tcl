# ---------------------------------------------------------------------
# check_m7_bands.tcl
# M7 tracks kept free for the chip over the top
# ---------------------------------------------------------------------

# Usage: CHECK_DB=rxcm_top.odb [CHECK_ROUTED=1] [CHECK_ABSTRACT=rxcm_top.lef]
#        openroad -exit -no_init check_m7_bands.tcl

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL CHECK_DB names no file"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]
puts "check_m7_bands: [$block getName] from $::env(CHECK_DB)"

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

if {$m7 eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
    puts "FAIL the technology has no vertical M7"
    exit 1
}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || ![llength [$grid getGridX]]} {
    puts "FAIL the database has no M7 tracks"
    exit 1
}

# =====================================================================
# Kept tracks
# =====================================================================

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A track is kept when the blockage covers its whole wire width over the
# whole die height, possibly in several pieces.
set half [expr {[$m7 getWidth] / 2}]
set tracks [$grid getGridX]
set kept {}
foreach x $tracks {
    set spans {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x - $half && $x1 >= $x + $half} {
            lappend spans [list $y0 $y1]
        }
    }
    set reach [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $reach} break
        set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach >= [$die yMax]} {
        lappend kept $x
    }
}

# Bands are runs of kept tracks one pitch apart.
set pitch [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 0}]
set bands {}
foreach x $kept {
    if {[llength $bands] && $x - [lindex $bands end 1] == $pitch} {
        lset bands end 1 $x
    } else {
        lappend bands [list $x $x]
    }
}
set share [expr {double([llength $kept]) / [llength $tracks]}]
set text [format "%d of %d M7 tracks kept (%.1f%%) in %d bands" \
    [llength $kept] [llength $tracks] [expr {100 * $share}] [llength $bands]]
if {3 * [llength $kept] < [llength $tracks]} {
    fail "$text, at least a third"
} else {
    puts "pass $text"
}

# A shape is in a band when it reaches a kept track's wire.
proc in_band {x0 x1} {
    global bands half
    foreach band $bands {
        if {$x1 > [lindex $band 0] - $half && $x0 < [lindex $band 1] + $half} {
            return 1
        }
    }
    return 0
}

# =====================================================================
# Routing and pins in the bands
# =====================================================================

# A via counts by its bounding box when one of its layers is M7.
proc on_m7 {via} {
    if {$via eq "NULL"} {
        return 0
    }
    return [expr {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
}

set signal_hits {}
set signal_wires 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr signal_wires
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set hit [expr {[on_m7 [$shape getTechVia]] || [on_m7 [$shape getVia]]}]
            } else {
                set hit [expr {[$piece cget -layer] eq $m7}]
            }
            if {$hit && [in_band [$shape xMin] [$shape xMax]]} {
                lappend signal_hits [$net getName]
            }
        }
    }
}

set supply_hits {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set hit [expr {[on_m7 [$box getTechVia]] || [on_m7 [$box getBlockVia]]}]
            } else {
                set hit [expr {[$box getTechLayer] eq $m7}]
            }
            if {$hit && [in_band [$box xMin] [$box xMax]]} {
                lappend supply_hits [$net getName]
            }
        }
    }
}

set pin_hits {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [in_band [$box xMin] [$box xMax]]} {
                lappend pin_hits [$bterm getName]
            }
        }
    }
}

foreach {kind hits} [list "signal wires" $signal_hits "supply wires" $supply_hits "pins" $pin_hits] {
    set hits [lsort -unique $hits]
    if {[llength $hits]} {
        fail "[llength $hits] nets or ports with M7 $kind in a band: [lrange $hits 0 4]"
    } else {
        puts "pass no M7 $kind in a band"
    }
}
if {!$signal_wires} {
    if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
        fail "the database holds no signal routing"
    } else {
        puts "note the database holds no signal routing, so only supply wires and pins were judged"
    }
} else {
    puts "note $signal_wires routed signal nets judged"
}

# =====================================================================
# Abstract
# =====================================================================

# The chip sees the top through its abstract, so the bands must be free
# of M7 obstructions and pins there too.
if {[info exists ::env(CHECK_ABSTRACT)] && $::env(CHECK_ABSTRACT) ne ""} {
    if {![file isfile $::env(CHECK_ABSTRACT)]} {
        fail "abstract: $::env(CHECK_ABSTRACT) is missing"
    } else {
        set library [odb::read_lef [ord::get_db] $::env(CHECK_ABSTRACT)]
        set master ""
        foreach candidate [$library getMasters] {
            if {[$candidate getName] eq [$block getName]} { set master $candidate }
        }
        if {$master eq ""} {
            fail "abstract: $::env(CHECK_ABSTRACT) holds no macro [$block getName]"
        } else {
            set shapes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend shapes {*}[$mpin getGeometry]
                }
            }
            set covered 0
            foreach box $shapes {
                set x0 [expr {[$box xMin] + [$die xMin]}]
                set x1 [expr {[$box xMax] + [$die xMin]}]
                if {[$box getTechLayer] eq $m7 && [in_band $x0 $x1]} { incr covered }
            }
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                fail "abstract: macro size differs from the die"
            } elseif {$covered} {
                fail "abstract: $covered M7 obstructions or pin shapes in a band"
            } else {
                puts "pass abstract: no M7 obstruction or pin in a band"
            }
        }
    }
} else {
    puts "note no abstract given, so the abstract was not judged"
}

if {$failures} {
    puts "check_m7_bands: $failures failures"
    exit 1
}
puts "check_m7_bands: PASS"
exit 0
