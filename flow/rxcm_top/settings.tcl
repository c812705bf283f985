# ---------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the top level
# ---------------------------------------------------------------------

# =====================================================================
# Outline
# =====================================================================

# The die follows from the partition abstracts, the south channel and the
# gaps between banks, at 3:2. Margin, south channel and gap keep every
# bank origin on a multiple of 0.192 um, the common pitch of M4 and M6.
set south_channel       10.752
# The east channel carries about 600 nets at its worst cut, so the
# ingress grew into the west channel only.
set east_channel        11.772
set bank_gap            2.304
set core_margin         2.304
set channel_limit       12.0
set x_grid              0.432
set bank_stack          {u_bank0 u_bank1 u_bank2 u_bank3}
set macro_halo          0.54

# =====================================================================
# M7 bands kept for the chip
# =====================================================================

# Nominal pitch; the floorplan fits whole periods to the die width.
set band_pitch          21.60

# =====================================================================
# Pins
# =====================================================================

# Plain edges; the floorplan narrows the south edge per port group.
set pin_edges {
    left   {ll_* cr_*}
    right  {app_*}
    bottom {rsv_* reg_* core_clk core_rst_n scan_* test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# =====================================================================
# Placement
# =====================================================================

set place_density       0.55
set place_routability   0
set setup_margin        0
set repair_tns_percent  100
# The resizer counts the partitions in the core's area (91% of it), so
# its limit stands just under full.
set max_utilization     99

# =====================================================================
# Routing and supply
# =====================================================================

set route_layers        {M2 M7}
set supply_pin_layer    M7
set partition_models    {rxcm_bank rxcm_ingress}

# =====================================================================
# Clock tree and routing
# =====================================================================

# Flat timing reads hold inside a block a few ps worse than the block
# alone, so the block keeps 10 ps.
set hold_margin         10
set route_adjustment    0.25

# Global and detailed routing stop after a bounded number of rounds and
# keep any overflow left, so that a run always reaches sign-off with real
# figures.
set route_allow_congestion  1
set route_congestion_rounds 10
set route_end_iteration     10
