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

set core_width  [expr {$ingress_width + $west_channel + $bank_width + $east_channel}]
set core_height [expr {[llength $bank_stack] * $bank_height + $south_channel}]
if {$ingress_height > $core_height + 1e-3} {
    error "floorplan_top: ingress height $ingress_height exceeds the bank stack $core_height"
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan_top: die %.2f x %.2f um, aspect %.3f" $die_width $die_height \
          [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# =====================================================================
# Partitions
# =====================================================================

# The ingress is a full-height column on the west edge. The banks are
# stripes stacked north to south, above the south channel. Origins are
# set exactly: heights and channels are multiples of 2.16 um, so every
# partition's M4 pins stay on the top's M4 tracks.
proc place_partition {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}
place_partition u_ingress $core_margin $core_margin
set x [expr {$core_margin + $ingress_width + $west_channel}]
set y [expr {$core_margin + $south_channel + ([llength $bank_stack] - 1) * $bank_height}]
foreach name $bank_stack {
    place_partition $name $x $y
    set y [expr {$y - $bank_height}]
}

# =====================================================================
# Channel rows and taps
# =====================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# =====================================================================
# M7 bands kept for the chip
# =====================================================================

# The die width is split into whole band periods near the nominal pitch,
# and each period holds one band of a third of it, so exactly a third of
# the M7 tracks is kept free of this level's wires, evenly over the die.
set m7 [[$db getTech] findLayer M7]
set band_count [expr {int(floor($die_width / $band_pitch))}]
set period [expr {$die_width / $band_count}]
for {set band 0} {$band < $band_count} {incr band} {
    set left [expr {($band + 1.0 / 3) * $period}]
    odb::dbObstruction_create $block $m7 \
        [ord::microns_to_dbu $left] 0 \
        [ord::microns_to_dbu [expr {$left + $period / 3}]] [ord::microns_to_dbu $die_height]
}
puts [format "floorplan_top: %d M7 bands of %.3f um at a pitch of %.3f um" \
          $band_count [expr {$period / 3}] $period]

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

write_db $::env(OUTPUT_DB)
