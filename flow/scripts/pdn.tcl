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

write_db $::env(OUTPUT_DB)
