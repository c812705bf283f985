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
    if {[llength $names]} {
        set region [expr {[string match *:* $edge] ? $edge : "$edge:*"}]
        set_io_pin_constraint -pin_names $names -region $region
    }
}
if {[llength $placed] != [llength $signals]} {
    error "pins: [expr {[llength $signals] - [llength $placed]}] ports have no edge"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

