# ---------------------------------------------------------------------
# pdn.tcl
# Power grid: partitions to M6, top to M7
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]

# =====================================================================
# Supply nets
# =====================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Standard-cell grid
# =====================================================================

# Followpins on M1 and M2, straps on M5 and M6. At the top these fill
# the channels only, since the partitions' own layers block them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =====================================================================
# Top straps on M7, between the kept bands
# =====================================================================

# One VDD and VSS pair in each free gap, so no strap enters a band. The
# pairs are shifted right of the gap centres until the first one lies over
# the ingress's own M6 straps, which start 1.08 um inside it. Vias from M6
# keep the deck's cut spacing.
if {$level eq "rxcm_top"} {
    set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
    set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set period [expr {$die_width / floor($die_width / $band_pitch)}]
    set strap_width 0.544
    set strap_spacing 0.64
    set pair_offset 1.35
    if {$core_left + $pair_offset + 2 * $strap_width + $strap_spacing > $period / 3} {
        error "pdn: the first M7 pair does not fit the first free gap"
    }
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
        -pitch $period -offset $pair_offset
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

    # Partition supply pins on M6 meet the M7 straps above them.
    define_pdn_grid -name partitions -voltage_domains CORE -macro \
        -cells {rxcm_bank rxcm_ingress} -halo {0.0 0.0 0.0 0.0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# =====================================================================
# Memories
# =====================================================================

# The memories' supply rails run along M4 and meet the M5 straps above.
if {$level ne "rxcm_top"} {
    define_pdn_grid -name memory_upright -voltage_domains CORE -macro \
        -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
    add_pdn_connect -grid memory_upright -layers {M4 M5}
}

pdngen

# =====================================================================
# Channel grid kept out of the partitions
# =====================================================================

# pdngen keeps the channel strap nearest a partition edge even where it
# lies inside the partition: an M6 VSS strap 0.54 um inside u_bank3 over
# the bank's own VDD strap, and the M5 straps that reach it (VDD-VSS
# shorts in LVS and the DRC markers at y = 13.6 um of top run 14). Top
# shapes on M1 to M6 are therefore cut back to a spacing's clearance
# from every partition. Cuts inside a partition go too, except the M6-M7
# cuts that land on a partition supply pin of their own net.
if {$level eq "rxcm_top"} {
    set clearance [ord::microns_to_dbu 0.1]
    set keep_out {}
    set supply_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                               [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        lassign [$inst getLocation] origin_x origin_y
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    lappend supply_pins [list [$mterm getName] \
                        [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                        [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
                }
            }
        }
    }

    proc overlaps {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
    }

    # Rectangle less a keep-out: the parts left, right, below and above it.
    proc outside {rect area} {
        lassign $rect x0 y0 x1 y1
        lassign $area kx0 ky0 kx1 ky1
        set parts {}
        if {$x0 < $kx0} { lappend parts [list $x0 $y0 [expr {min($x1, $kx0)}] $y1] }
        if {$x1 > $kx1} { lappend parts [list [expr {max($x0, $kx1)}] $y0 $x1 $y1] }
        set mid_x0 [expr {max($x0, $kx0)}]
        set mid_x1 [expr {min($x1, $kx1)}]
        if {$mid_x0 < $mid_x1} {
            if {$y0 < $ky0} { lappend parts [list $mid_x0 $y0 $mid_x1 [expr {min($y1, $ky0)}]] }
            if {$y1 > $ky1} { lappend parts [list $mid_x0 [expr {max($y0, $ky1)}] $mid_x1 $y1] }
        }
        return $parts
    }

    set cut_shapes 0
    set cut_vias 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set hits {}
                foreach area $keep_out {
                    if {[overlaps $rect $area]} { lappend hits $area }
                }
                if {$hits eq {}} continue

                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    if {[[$via getBottomLayer] getName] eq "M6"} {
                        set on_pin 0
                        foreach pin $supply_pins {
                            if {[lindex $pin 0] eq $net_name && [overlaps $rect [lrange $pin 1 4]]} {
                                set on_pin 1
                            }
                        }
                        if {$on_pin} continue
                    }
                    odb::dbSBox_destroy $shape
                    incr cut_vias
                    continue
                }

                set layer [$shape getTechLayer]
                if {[$layer getName] ni {M1 M2 M3 M4 M5 M6}} continue
                set parts [list $rect]
                foreach area $hits {
                    set next {}
                    foreach part $parts {
                        if {[overlaps $part $area]} {
                            lappend next {*}[outside $part $area]
                        } else {
                            lappend next $part
                        }
                    }
                    set parts $next
                }
                set shape_type [$shape getWireShapeType]
                odb::dbSBox_destroy $shape
                foreach part $parts {
                    odb::dbSBox_create $swire $layer {*}$part $shape_type
                }
                incr cut_shapes
            }
        }
    }
    puts "pdn: $cut_shapes channel grid shapes cut back and $cut_vias cuts removed at partition edges"

    # Nothing of the top's grid below M7 may remain inside a partition.
    set inside 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6}} continue
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach area $keep_out {
                    if {[overlaps $rect $area]} { incr inside }
                }
            }
        }
    }
    if {$inside} {
        error "pdn: $inside top grid shapes below M7 are left inside partitions"
    }
}

write_db $::env(OUTPUT_DB)
