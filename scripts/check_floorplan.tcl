# ---------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed level to its floorplan and scan targets
# ---------------------------------------------------------------------

# Usage: CHECK_DB=placed.odb CHECK_SETTINGS=settings.tcl [CHECK_REVISION=final]
#        openroad -exit check_floorplan.tcl

# =====================================================================
# Targets of the specification
# =====================================================================

# Partition utilization is 50% on the base netlist. Partitions route M2 to
# M6 with supply pins on M6, the top M2 to M7 with supply pins on M7.
set spec_utilization  0.50
set utilization_slack 0.02
set final_utilization 0.55
set minimum_halo      1.0
set spec_edges {
    rxcm_bank    {left {in_* arrival_* delivery_* cpl_free_* limit_* profile_*} right {pause_* out_*}}
    rxcm_ingress {left {ll_* cr_*} right {bank_* window_* cpl_space_*} bottom {rsv_*}}
    rxcm_top     {left {ll_* cr_*} right {app_*} bottom {rsv_* reg_*}}
}
set spec_top_layer    {rxcm_bank M6 rxcm_ingress M6 rxcm_top M7}
set spec_scan_chains  {rxcm_bank 4 rxcm_ingress 4 rxcm_top 8}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

foreach variable {CHECK_DB CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL $variable names no file"
        exit 1
    }
}
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base final}} {
    puts "FAIL CHECK_REVISION is $revision, not base or final"
    exit 1
}
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
puts "check_floorplan: $level from $::env(CHECK_DB)"

# =====================================================================
# Settings against the specification
# =====================================================================

if {$level ne "rxcm_top"} {
    if {abs($target_utilization - $spec_utilization) > 1e-6} {
        fail "settings: target utilization $target_utilization, specification $spec_utilization"
    } else {
        pass "settings: target utilization $target_utilization"
    }
}
if {[lindex $route_layers end] ne [dict get $spec_top_layer $level]} {
    fail "settings: routing to [lindex $route_layers end], specification [dict get $spec_top_layer $level]"
} else {
    pass "settings: routing layers $route_layers"
}
if {$supply_pin_layer ne [dict get $spec_top_layer $level]} {
    fail "settings: supply pins on $supply_pin_layer, specification [dict get $spec_top_layer $level]"
} else {
    pass "settings: supply pins on $supply_pin_layer"
}
if {$level ne "rxcm_top" && $macro_halo < $minimum_halo} {
    fail "settings: memory halo $macro_halo um, at least $minimum_halo"
}

# =====================================================================
# Placement and utilization
# =====================================================================

set unplaced 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$unplaced} {
    fail "placement: $unplaced instances unplaced"
} else {
    pass "placement: every instance placed"
}

# Utilization is taken over the core less the memories and their halos,
# as specified. The flow reports it over the rows, which are cut around
# the same keep-outs, so the two areas must agree.
if {$level ne "rxcm_top"} {
    set core [$block getCoreArea]
    set grow [expr {round($macro_halo * $dbu)}]
    set kept {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach inst $macros {
        set box [$inst getBBox]
        set keep [list [expr {max([$box xMin] - $grow, [$core xMin])}] [expr {max([$box yMin] - $grow, [$core yMin])}] \
                       [expr {min([$box xMax] + $grow, [$core xMax])}] [expr {min([$box yMax] + $grow, [$core yMax])}]]
        lappend kept $keep
        lappend xs [lindex $keep 0] [lindex $keep 2]
        lappend ys [lindex $keep 1] [lindex $keep 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set kept_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach keep $kept {
                lassign $keep x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set kept_area [expr {$kept_area + [um [expr {[lindex $xs $i+1] - [lindex $xs $i]}]] *
                                                      [um [expr {[lindex $ys $j+1] - [lindex $ys $j]}]]}]
                    break
                }
            }
        }
    }
    set free_area [expr {[um [$core dx]] * [um [$core dy]] - $kept_area}]
    if {abs($row_area - $free_area) > 0.01 * $free_area} {
        fail [format "utilization: rows cover %.0f um2, the core less memories and halos %.0f um2" $row_area $free_area]
    }

    # The base netlist must land within two points of 50%, the point at
    # which an outline is redrawn. The final revision adds about two
    # points to the bank in the frozen outline and is held to 55% with
    # the same two points, so a base at 52% still leaves it room.
    set utilization [expr {$cell_area / $free_area}]
    set text [format "%.1f%% (%.0f of %.0f um2, %s revision)" [expr {100 * $utilization}] $cell_area $free_area $revision]
    if {$revision eq "base" && abs($utilization - $spec_utilization) > $utilization_slack} {
        fail "utilization: $text, target [expr {100 * $spec_utilization}]% within [expr {100 * $utilization_slack}] points"
    } elseif {$revision eq "final" && $utilization > $final_utilization + $utilization_slack} {
        fail [format "utilization: %s, at most %.0f%%" $text [expr {100 * ($final_utilization + $utilization_slack)}]]
    } else {
        pass "utilization: $text"
    }
}

# =====================================================================
# Memories: orientation, pairs, keep-outs
# =====================================================================

if {$level ne "rxcm_top"} {
    set bad 0
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            fail "memory [$inst getName] is [$inst getOrient], not upright"
            incr bad
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "memory [$inst getName] is not fixed"
            incr bad
        }
    }

    # Pin sides: an MY memory faces east and must see an R0 memory or the
    # core edge across a gap of at least macro_pin_gap.
    set core [$block getCoreArea]
    foreach inst $macros {
        if {[$inst getOrient] ne "MY"} continue
        set box [$inst getBBox]
        set facing ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
                if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} { set facing $other }
            }
        }
        set edge [expr {$facing eq "" ? [$core xMax] : [[$facing getBBox] xMin]}]
        set gap [um [expr {$edge - [$box xMax]}]]
        if {$facing ne "" && [$facing getOrient] ne "R0"} {
            fail "memory [$inst getName] faces the back of [$facing getName]"
            incr bad
        } elseif {$gap < $macro_pin_gap - 0.06} {
            fail [format "memory %s has a pin gap of %.2f um, settings %.2f" [$inst getName] $gap $macro_pin_gap]
            incr bad
        }
    }

    # No row within a halo of a memory, and once cells are legalized on
    # their rows, no cell either.
    set halo [expr {round($minimum_halo * $dbu)}]
    proc near {box keep halo} {
        return [expr {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                      [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo}]
    }
    set row_hits 0
    set row_levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set row_levels [$box yMin] 1
        foreach macro $macros {
            if {[near $box [$macro getBBox] [expr {$halo - 1}]]} { incr row_hits }
        }
    }
    set off_row 0
    set intrusions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $row_levels [$box yMin]]} {
            incr off_row
            continue
        }
        foreach macro $macros {
            if {[near $box [$macro getBBox] [expr {$halo - 1}]]} {
                incr intrusions
                break
            }
        }
    }
    if {$row_hits} {
        fail "keep-out: $row_hits rows within $minimum_halo um of a memory"
        incr bad
    }
    if {$off_row} {
        puts "note keep-out: $off_row cells not yet on their rows, judged by the rows alone"
    } elseif {$intrusions} {
        fail "keep-out: $intrusions cells within $minimum_halo um of a memory"
        incr bad
    }
    if {!$bad} {
        pass "memories: [llength $macros] upright, fixed, pin sides facing their gaps, keep-outs clear"
    }
}

# =====================================================================
# Top: die, channels and M7 bands
# =====================================================================

if {$level eq "rxcm_top"} {
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - 1.5) > 0.001} {
        fail [format "die: aspect %.4f, specification 3:2" $aspect]
    } else {
        pass [format "die: %.2f x %.2f um, 3:2" [um [$die dx]] [um [$die dy]]]
    }

    # Channels are the gaps between partitions and from them to the core edge.
    set core [$block getCoreArea]
    set ingress [[$block findInst u_ingress] getBBox]
    set bank [[$block findInst [lindex $bank_stack end]] getBBox]
    set channels [list \
        west  [um [expr {[$bank xMin] - [$ingress xMax]}]] \
        east  [um [expr {[$core xMax] - [$bank xMax]}]] \
        south [um [expr {[$bank yMin] - [$core yMin]}]]]
    set wide 0
    foreach {name width} $channels {
        if {$width > 12.0 + 1e-3} {
            fail [format "channel: %s is %.2f um, at most 12" $name $width]
            incr wide
        }
    }
    if {!$wide} {
        pass [format "channels: west %.2f, east %.2f, south %.2f um" {*}[dict values $channels]]
    }

    # Bands on M7: a third of the die width at least, no gap wider than the
    # specification's spread allows, and no M7 supply strap inside.
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set bands [lsort -integer -index 0 $bands]
    set covered 0
    set widest 0
    set previous [$die xMin]
    foreach band $bands {
        set covered [expr {$covered + [lindex $band 1] - [lindex $band 0]}]
        set widest [expr {max($widest, [lindex $band 0] - $previous)}]
        set previous [lindex $band 1]
    }
    set widest [expr {max($widest, [$die xMax] - $previous)}]
    set share [expr {double($covered) / [$die dx]}]
    set inside 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
                foreach band $bands {
                    if {[$wire xMax] > [lindex $band 0] && [$wire xMin] < [lindex $band 1]} { incr inside }
                }
            }
        }
    }
    if {$share < 1.0 / 3 - 1e-3 || [llength $bands] < 2 || $widest > 2.0 * [$die dx] / [llength $bands] / 3 + 1 || $inside} {
        fail [format "M7 bands: %d bands over %.1f%% of the width, widest free gap %.2f um, %d straps inside" \
            [llength $bands] [expr {100 * $share}] [um $widest] $inside]
    } else {
        pass [format "M7 bands: %d bands over %.1f%% of the width, widest free gap %.2f um" \
            [llength $bands] [expr {100 * $share}] [um $widest]]
    }
}

# =====================================================================
# Pin sides
# =====================================================================

set die [$block getDieArea]
proc side_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
proc edge_for {port edges} {
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $edge }
        }
    }
    return ""
}
set misplaced 0
set layer_misses 0
set top_layer [[[ord::get_db] getTech] findLayer [dict get $spec_top_layer $level]]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getName] ne [dict get $spec_top_layer $level]} {
                incr layer_misses
            }
            if {!$supply && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr layer_misses
            }
            if {$supply} continue
            set want [edge_for $port [dict get $spec_edges $level]]
            set have [side_of $box $die]
            if {$want ne "" && $want ne $have} {
                if {$misplaced < 10} { puts "  $port on $have, specification $want" }
                incr misplaced
            }
            # A settings edge may carry an interval (top:1-186).
            set setting [lindex [split [edge_for $port $pin_edges] :] 0]
            if {$setting ne $have && $setting ne ""} {
                if {$misplaced < 10} { puts "  $port on $have, settings $setting" }
                incr misplaced
            }
        }
    }
}
if {$misplaced} {
    fail "pins: $misplaced pins off their interface edge"
} else {
    pass "pins: every pin on its interface edge"
}
if {$layer_misses} {
    fail "layers: $layer_misses pins above [dict get $spec_top_layer $level] or supply pins off it"
} else {
    pass "layers: signal pins at or below [dict get $spec_top_layer $level], supply pins on it"
}

# =====================================================================
# Scan flops and chains
# =====================================================================

# The scan input of an unstitched flop is its own QN, possibly through
# buffers that repair added.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set plain 0
set scan 0
set stitched 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        incr scan
        if {[scan_source [$inst findITerm SI]] ne $inst} { incr stitched }
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        incr plain
    }
}
if {$plain || !$scan} {
    fail "scan: $plain plain flops, $scan scan flops"
} else {
    pass "scan: all $scan flops are scan flops"
}
if {$stitched == 0} {
    puts "note scan: chains not stitched yet, so chain count is not judged"
} else {
    set chains 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set net [$bterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]]} { incr chains }
        }
    }
    if {$stitched != $scan || $chains != [dict get $spec_scan_chains $level]} {
        fail "scan: $stitched of $scan flops stitched, $chains chains driven"
    } else {
        pass "scan: $chains chains through $scan flops"
    }
}

# =====================================================================
# Verdict
# =====================================================================

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
