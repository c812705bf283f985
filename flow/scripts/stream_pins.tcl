# ---------------------------------------------------------------------
# stream_pins.tcl
# Stream and return pin rows shared by bank and ingress
# ---------------------------------------------------------------------

# Each bank's stream and return ports face the ingress on M4, one port
# bit a row, so that a bit crosses the west channel on one straight M4
# wire. The bank places row i at its own y, and the ingress places the
# same bit of bank b at that y plus bank b's offset from the ingress
# origin. M4 carries no power strap at any level.

# =====================================================================
# Rows
# =====================================================================

# Bank ports south to north, with their widths. The returns sit below
# the stream.
set stream_ports {
    arrival_valid       1
    arrival_nonposted   1
    arrival_data        5
    delivery_valid      1
    delivery_nonposted  1
    delivery_data       5
    cpl_free_valid      1
    cpl_free_rows       5
    in_valid            1
    in_sop              1
    in_eop              1
    in_drop             1
    in_class            2
    in_func             9
    in_dwen             8
    in_data             256
}

# M4 tracks lie at 0.012 um plus multiples of 0.048 um at every level,
# and partition origins are multiples of 0.192 um, so a row on a track
# of the bank is on a track of the ingress and the top. Rows are spread
# over bank y = 4 to 56 um, with at least three tracks between them.
# Bank 0's top row stands 2.206 um below the ingress's north edge, which
# ends 10.914 um below the bank's.
set stream_track_offset 0.012
set stream_track_pitch  0.048
set stream_window       {4.0 56.0}

proc stream_rows {} {
    global stream_ports stream_track_offset stream_track_pitch stream_window
    set bits {}
    foreach {port width} $stream_ports {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits [list $port $width $bit]
        }
    }
    lassign $stream_window low high
    set first [expr {int(ceil(($low - $stream_track_offset) / $stream_track_pitch))}]
    set last  [expr {int(floor(($high - $stream_track_offset) / $stream_track_pitch))}]
    set step  [expr {double($last - $first) / ([llength $bits] - 1)}]
    if {$step < 3} {
        error "stream_pins: [llength $bits] rows do not fit $low to $high um at three tracks"
    }
    set rows {}
    set index 0
    foreach bit $bits {
        set track [expr {$first + int(floor($index * $step))}]
        lappend rows [concat $bit [expr {$stream_track_offset + $track * $stream_track_pitch}]]
        incr index
    }
    return $rows
}

# =====================================================================
# Placement
# =====================================================================

# side is left or right; offsets lists the y offset of each bank served
# (one zero for the bank itself). Returns the port names placed.
proc place_stream_rows {side offsets prefix} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x [expr {$side eq "left" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
    set placed {}
    set bank 0
    foreach offset $offsets {
        foreach row [stream_rows] {
            lassign $row port width bit y
            if {$prefix eq ""} {
                set name [expr {$width == 1 ? $port : "$port\[$bit\]"}]
            } else {
                set index [expr {$bank * $width + $bit}]
                set name "$prefix$port\[$index\]"
            }
            if {[$block findBTerm $name] eq "NULL"} {
                error "stream_pins: no port $name"
            }
            place_pin -pin_name $name -layer M4 -location [list $x [expr {$y + $offset}]] \
                -pin_size {0.084 0.024} -force_to_die_boundary
            lappend placed $name
        }
        incr bank
    }
    return $placed
}
