# ---------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the bank partition
# ---------------------------------------------------------------------

# =====================================================================
# Outline
# =====================================================================

set core_width          370.548
set core_height         62.64
set core_margin         1.08
set target_utilization  0.50

# =====================================================================
# Memories
# =====================================================================

# Roles in data-flow order, west to east: instance pattern and count.
set macro_master        fakeregfile_128x64
set macro_roles {
    enqueue  *u_admit*          4
    payload  *u_payload*        4
    header   *u_header*         3
    dequeue  *u_deliver*        4
}
set macro_layout        row
set macro_origin        {43.20 0.0}
set macro_pin_gap       10.80
set macro_back_gap      0.00
set macro_stack_gap     0.00
set macro_halo          1.08

# =====================================================================
# Pins
# =====================================================================

# The limits (cfg_) reach all four banks alike and come from the south
# channel, so they enter from the north under the top's free M7 columns.
# Each then runs up the stack on one M7 track and drops into every bank
# gap. The columns lie between the top's kept M7 bands and clear of its
# M7 supply pairs, 0.3 um inside, in bank coordinates, in the four
# periods nearest the west end. The stream stays on the west edge (top
# run 7).
set top_band_period     22.199
set top_bank_x          34.992
set top_strap_span      {3.400 5.128}
set top_column_margin   0.30
proc free_columns {periods} {
    global top_band_period top_bank_x top_strap_span top_column_margin
    lassign $top_strap_span strap_low strap_high
    set spans {}
    foreach period $periods {
        set center [expr {$period * $top_band_period - $top_bank_x}]
        lappend spans \
            [format %.2f-%.2f [expr {$center - $top_band_period / 3 + 0.064 + $top_column_margin}] \
                              [expr {$center + $strap_low - $top_column_margin}]] \
            [format %.2f-%.2f [expr {$center + $strap_high + $top_column_margin}] \
                              [expr {$center + $top_band_period / 3 - $top_column_margin}]]
    }
    return top:[join $spans ,]
}

# Edge of each port group; the first match wins.
set pin_edges [list \
    [free_columns {2 3 4 5}]    {cfg_*} \
    right                       {pause_* out_*} \
    left                        {core_clk core_rst_n scan_* test_mode in_* arrival_* delivery_*
                                 cpl_free_* profile_* init_done empty min_sum*}]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# =====================================================================
# Placement
# =====================================================================

set place_density       0.60
set setup_margin        0
# Only the worst tenth of the failing endpoints is repaired, to keep the
# run short.
set repair_tns_percent  10
set max_utilization     70

# =====================================================================
# Routing and supply
# =====================================================================

set route_layers        {M2 M6}
set supply_pin_layer    M6
set partition_models    {}

# =====================================================================
# Clock tree and routing
# =====================================================================

# Flat timing reads hold inside a block a few ps worse than the block
# alone, so the block keeps 10 ps.
set hold_margin         10
set route_adjustment    0.25

# Global route hands what overflow is left after 30 rounds to the
# detailed router, which clears local overflow, instead of stopping.
set route_allow_congestion  1
set route_congestion_rounds 30
