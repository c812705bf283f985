# ---------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the ingress partition
# ---------------------------------------------------------------------

# =====================================================================
# Outline
# =====================================================================

# From the top's south core edge to 2.206 um above bank 0's top stream
# row. The width holds the four stream copies at the target utilization.
set core_width          23.328
set core_height         281.07
set core_margin         1.08
set target_utilization  0.50

# =====================================================================
# Memories
# =====================================================================

# One upright column on the west edge, south half, pins facing east.
set macro_master        fakeregfile_128x64
set macro_roles {
    tags     *u_tag*            4
}
set macro_layout        stack
set macro_origin        {0.0 0.0}
set macro_pin_gap       0.00
set macro_back_gap      0.00
set macro_stack_gap     2.16
set macro_halo          1.08

# =====================================================================
# Pins
# =====================================================================

# Edge of each port group; the first match wins. Each bank's stream copy
# and returns face that bank on M4 rows (stream_pins.tcl), at the bank
# origins' offsets from the ingress origin in the top: the south channel
# (10.752 um) plus whole bank pitches (69.12 + 2.304 um), bank 0 north.
# Configuration, status, clock, reset and scan face the south channel.
set stream_pin_side     right
set stream_pin_offsets  {225.024 153.600 82.176 10.752}
set stream_pin_prefix   bank_

# The link-layer pins stand in bit order over the north half, where
# the stream registers and the ECRC slices of each bit are placed beside
# them, between the memories and the top of bank 0's copy. The digest
# enters at the middle, beside the ECRC's term and remainder.
set ordered_pin_side    left
set ordered_pin_window  {145.0 265.0}
set ordered_pins        {ll_valid ll_sop ll_eop}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ordered_pins "ll_dwen\[$bit\]"
}
for {set row 0} {$row < 288} {incr row} {
    if {$row < 128} {
        lappend ordered_pins "ll_data\[$row\]"
    } elseif {$row < 160} {
        lappend ordered_pins "ll_digest\[[expr {$row - 128}]\]"
    } else {
        lappend ordered_pins "ll_data\[[expr {$row - 32}]\]"
    }
}
set pin_edges {
    left       {ll_* cr_*}
    bottom     {rsv_*}
    right:0-14 {banks_ready fc_enable window_* cpl_space_* init_done tags_idle
                stream_beat error_* core_clk core_rst_n scan_* test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# =====================================================================
# Placement
# =====================================================================

set place_density       0.60
set setup_margin        0
set repair_tns_percent  100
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

# With the four stream copies, global route left 5,292 overflows after
# 50 rounds (ingress run 14), all vertical, one to three a tile, in the
# strip beside the memories and under bank 0's copy. The horizontal
# layers stood at 11 to 47%, so the detailed router is left to clear them.
set route_allow_congestion  1
set route_congestion_rounds 30

# The detailed router reached 5 violations by round 40 of ingress run 15
# and 4 after it, while rounds 41 and 49 ran for about 40 minutes each.
# After 6,123 global-route overflows (ingress run 21) it stood at 2,844
# violations in round 11 and 2,064 in round 16, whose round alone took 27
# minutes on 4 threads. Until the congestion is mended, the router stops
# after round 12, so that the first full pass reaches a GDS and a sign-off
# run; the violations it leaves are listed as open, and the ingress
# finishes from its detailed route (flow.mk).
set route_end_iteration     12
