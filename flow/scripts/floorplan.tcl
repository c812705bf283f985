# ---------------------------------------------------------------------
# floorplan.tcl
# Partition outline, memory pairs, pins and taps
# ---------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
set block [ord::get_db_block]

# =====================================================================
# Outline
# =====================================================================

set row_height 0.270
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# =====================================================================
# Memories
# =====================================================================

# Find the memories by master and sort them by role in data-flow order.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend memories [$inst getName]
    }
}
set ordered {}
foreach {role pattern count} $macro_roles {
    set found [lsort -dictionary [lsearch -all -inline -glob $memories $pattern]]
    if {[llength $found] != $count} {
        error "floorplan: $count $role memories expected by $pattern, found [llength $found]"
    }
    lappend ordered {*}$found
}
if {[llength [lsort -unique $ordered]] != [llength $memories]} {
    error "floorplan: [llength $memories] memories, [llength [lsort -unique $ordered]] matched by role"
}

# Memory pins lie on the west side in R0. In a row, each pair is MY then
# R0, so both pin sides face the gap between them, and an odd memory is
# last, in MY. A stack is one column in MY with its pins facing east.
set master       [[ord::get_db] findMaster $macro_master]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# The memories' M4 pins sit on the track grid when y is a multiple of 0.048.
proc on_grid {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

set x [expr {$core_margin + [lindex $macro_origin 0]}]
set y [on_grid [expr {$core_margin + [lindex $macro_origin 1]}] 0.048]
set index 0
foreach name $ordered {
    set first [expr {$index % 2 == 0}]
    set orientation [expr {$first || $macro_layout eq "stack" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list [on_grid $x 0.054] $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set top   [ord::dbu_to_microns [[$inst getBBox] yMax]]
    if {$macro_layout eq "row"} {
        set x [expr {$right + ($first ? $macro_pin_gap : $macro_back_gap)}]
    } elseif {$macro_layout eq "stack"} {
        set y [on_grid [expr {$top + $macro_stack_gap}] 0.048]
    } elseif {$first} {
        set x [expr {$right + $macro_pin_gap}]
    } else {
        set x [expr {$core_margin + [lindex $macro_origin 0]}]
        set y [on_grid [expr {$top + $macro_stack_gap}] 0.048]
    }
    incr index
}

# =====================================================================
# Rows, halos and taps
# =====================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# =====================================================================
# Pins by interface edge
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl

write_db $::env(OUTPUT_DB)
