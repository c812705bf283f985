# ---------------------------------------------------------------------
# floorplan_top.tcl
# Top outline, partitions, channels, M7 bands and pins
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# =====================================================================
# Outline from the partition abstracts
# =====================================================================

proc size_of {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of rxcm_bank] bank_width bank_height
lassign [size_of rxcm_ingress] ingress_width ingress_height

# Heights fix the die, and the 3:2 aspect then gives the width. The east
# channel keeps its set width, and the west channel takes the rest.
set core_height [expr {$south_channel + [llength $bank_stack] * $bank_height \
                       + ([llength $bank_stack] - 1) * $bank_gap}]
if {$ingress_height > $core_height + 1e-3} {
    error "floorplan_top: ingress height $ingress_height exceeds the bank stack $core_height"
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width  [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set channels   [expr {$core_width - $ingress_width - $bank_width}]
set west_channel [expr {$channels - $east_channel}]
set bank_x [expr {$core_margin + $ingress_width + $west_channel}]
if {abs($bank_x / $x_grid - round($bank_x / $x_grid)) > 1e-6} {
    error "floorplan_top: bank origin x $bank_x is off the $x_grid um grid"
}
if {$west_channel > $channel_limit || $east_channel > $channel_limit || $west_channel < 0} {
    error [format "floorplan_top: channels of %.3f and %.3f um" $west_channel $east_channel]
}
puts [format "floorplan_top: die %.3f x %.3f um, aspect %.4f, channels %.3f / %.3f / %.3f um" \
          $die_width $die_height [expr {$die_width / $die_height}] \
          $west_channel $east_channel $south_channel]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# =====================================================================
# Partitions
# =====================================================================

# The ingress is a column on the west edge. The banks are stripes stacked
# north to south above the south channel, with a narrow gap between them
# that lets top wires step from the channels to M7 over the banks.
# Origins are multiples of 0.192 um in y, so that every partition pin on
# M4 and M6 stays on the top's tracks.
proc place_partition {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}
place_partition u_ingress $core_margin $core_margin
set x [expr {$core_margin + $ingress_width + $west_channel}]
set y [expr {$core_margin + $south_channel + ([llength $bank_stack] - 1) * ($bank_height + $bank_gap)}]
foreach name $bank_stack {
    if {abs($y / 0.192 - round($y / 0.192)) > 1e-6} {
        error "floorplan_top: $name origin y $y is off the pin tracks"
    }
    place_partition $name $x $y
    set y [expr {$y - $bank_height - $bank_gap}]
}

# Every stream and return bit must cross the west channel on one M4
# track, so the ingress pin and the bank pin of a bit stand at one height.
proc pin_center_y {inst port} {
    set mterm [[$inst getMaster] findMTerm $port]
    if {$mterm eq "NULL"} {
        error "floorplan_top: [[$inst getMaster] getName] has no pin $port"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    lassign [$inst getLocation] x y
    return [list $layer [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
}
source $::env(PROJECT_ROOT)/flow/scripts/stream_pins.tcl
set ingress [$block findInst u_ingress]
set misaligned 0
set bank 0
foreach name $bank_stack {
    set inst [$block findInst $name]
    foreach row [stream_rows] {
        lassign $row port width bit
        set bank_port [expr {$width == 1 ? $port : "$port\[$bit\]"}]
        set ingress_port "bank_$port\[[expr {$bank * $width + $bit}]\]"
        if {[pin_center_y $inst $bank_port] ne [pin_center_y $ingress $ingress_port]} {
            puts "floorplan_top: $ingress_port [pin_center_y $ingress $ingress_port]\
                  against $name/$bank_port [pin_center_y $inst $bank_port]"
            incr misaligned
        }
    }
    incr bank
}
if {$misaligned} {
    error "floorplan_top: $misaligned stream and return pins off their bank's rows"
}

# =====================================================================
# Channel rows and taps
# =====================================================================

# The gaps between banks carry wires only, so the halo above and below a
# partition takes half a gap and the gaps keep no rows. With rows there,
# global placement drew a hundred cells into them that could not be
# legalized.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y [expr {max($macro_halo, $bank_gap / 2)}]

# =====================================================================
# M7 bands kept for the chip
# =====================================================================

# The die width is split into whole band periods near the nominal pitch,
# and each period holds one band of a third of it, so that a third of the
# M7 tracks is kept free of this level's wires, evenly over the die. A
# track is kept only where its whole wire lies in the band, so each band
# is one M7 pitch (64 nm) wider than a third: at exactly a third, 8 of
# the 2,143 tracks needed were cut at a band edge.
set m7 [[$db getTech] findLayer M7]
set m7_pitch 0.064
set band_count [expr {int(floor($die_width / $band_pitch))}]
set period [expr {$die_width / $band_count}]
set band_width [expr {$period / 3 + $m7_pitch}]
# The bands are shifted east until the west channel's centre, with room
# for an M7 supply pair and a micron each side (pdn.tcl), lies in a gap:
# unshifted, the band over the channel left it no M7 strap, so its cells
# were fed along M5 from the south channel, and top run 18 read 1.067% of
# drop on VDD at a clock buffer there, against the top's 1%. The shift
# keeps the last band on the die.
set west_centre [expr {$core_margin + $ingress_width + $west_channel / 2}]
set band_shift 0.0
foreach band_index [list [expr {int(floor($west_centre / $period))}]] {
    set band_left [expr {($band_index + 1.0 / 3) * $period}]
    set band_right [expr {$band_left + $band_width}]
    if {$west_centre + 1.864 > $band_left && $west_centre - 1.864 < $band_right} {
        set band_shift [expr {$west_centre + 1.864 - $band_left}]
    }
}
if {$band_shift > $period / 3 - $m7_pitch} {
    error [format "floorplan_top: a band shift of %.3f um leaves the die" $band_shift]
}
for {set band 0} {$band < $band_count} {incr band} {
    set left [expr {($band + 1.0 / 3) * $period + $band_shift}]
    odb::dbObstruction_create $block $m7 \
        [ord::microns_to_dbu $left] 0 \
        [ord::microns_to_dbu [expr {$left + $band_width}]] [ord::microns_to_dbu $die_height]
}
puts [format "floorplan_top: %d M7 bands of %.3f um at a pitch of %.3f um, shifted %.3f um" \
          $band_count $band_width $period $band_shift]

# =====================================================================
# Pins by interface edge
# =====================================================================

# The reservation port sits below the ingress and the register port below
# the south channel, so each region is given in microns along the edge.
set ingress_right [expr {$core_margin + $ingress_width}]
set pin_edges [list \
    left   {ll_* cr_*} \
    right  {app_*} \
    bottom:0-[format %.2f $ingress_right] {rsv_*} \
    bottom:[format %.2f [expr {$ingress_right + $west_channel}]]-[format %.2f $die_width] \
           {reg_* core_clk core_rst_n scan_* test_mode}]
source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl

# =====================================================================
# Link-layer nets
# =====================================================================

# The link-layer ports face the ingress's west edge across a gap without
# rows. Hold repair put buffers on 256 ll_data nets east of the ingress,
# so that each crossed the ingress twice where only M7 is free (15,170
# global-route overflows, top run 12), for slacks of +6.5 ps at FF that
# were only under the repair margin. These nets keep their single wire.
set kept_nets 0
foreach bterm [$block getBTerms] {
    if {![string match ll_* [$bterm getName]] && ![string match cr_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set partition_only 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set partition_only 0
        }
    }
    if {$partition_only} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "floorplan_top: $kept_nets link-layer nets kept to one wire"

write_db $::env(OUTPUT_DB)
