# ---------------------------------------------------------------------
# pins.tcl
# Places partition pins on their interface edges
# ---------------------------------------------------------------------

# Each port goes to the first edge whose patterns match it.
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}
set placed {}

# Stream and return rows first, at fixed heights
if {[info exists stream_pin_side]} {
    source $::env(PROJECT_ROOT)/flow/scripts/stream_pins.tcl
    foreach port [place_stream_rows $stream_pin_side $stream_pin_offsets $stream_pin_prefix] {
        lappend placed $port
        set edge_of($port) $stream_pin_side
    }
}

# Ordered rows next, spread evenly on M4 tracks over a window of one edge
if {[info exists ordered_pin_side]} {
    set die [$block getDieArea]
    set x [expr {$ordered_pin_side eq "left" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
    set track_offset 0.012
    set track_pitch  0.048
    lassign $ordered_pin_window low high
    set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
    set last  [expr {int(floor(($high - $track_offset) / $track_pitch))}]
    set step  [expr {double($last - $first) / ([llength $ordered_pins] - 1)}]
    if {$step < 3} {
        error "pins: [llength $ordered_pins] ordered rows do not fit $low to $high um at three tracks"
    }
    set index 0
    foreach port $ordered_pins {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: no port $port"
        }
        set y [expr {$track_offset + ($first + int(floor($index * $step))) * $track_pitch}]
        place_pin -pin_name $port -layer M4 -location [list $x $y] \
            -pin_size {0.084 0.024} -force_to_die_boundary
        lappend placed $port
        set edge_of($port) $ordered_pin_side
        incr index
    }
}

foreach {edge patterns} $pin_edges {
    set names {}
    foreach port $signals {
        if {[info exists edge_of($port)]} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend names $port
                lappend placed $port
                set edge_of($port) $edge
                break
            }
        }
    }
    if {![llength $names]} continue

    # An edge may carry intervals (top:2.4-12.8,15.1-16.5), which share the
    # pins in proportion to their lengths.
    lassign [split $edge :] side spans
    if {$spans eq ""} {
        set_io_pin_constraint -pin_names $names -region $side:*
        continue
    }
    set total 0.0
    foreach span [split $spans ,] {
        lassign [split $span -] low high
        set total [expr {$total + $high - $low}]
    }
    set first 0
    set covered 0.0
    foreach span [split $spans ,] {
        lassign [split $span -] low high
        set covered [expr {$covered + $high - $low}]
        set last [expr {int(round($covered / $total * [llength $names])) - 1}]
        if {$last >= $first} {
            set_io_pin_constraint -pin_names [lrange $names $first $last] -region $side:$span
        }
        set first [expr {$last + 1}]
    }
}
if {[llength $placed] != [llength $signals]} {
    error "pins: [expr {[llength $signals] - [llength $placed]}] ports have no edge"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

