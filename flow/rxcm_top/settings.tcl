# ---------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the top level
# ---------------------------------------------------------------------

# =====================================================================
# Outline
# =====================================================================

# The die follows from the partition abstracts and these channels.
set west_channel        6.426
set east_channel        6.426
set south_channel       10.80
set core_margin         2.16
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
set max_utilization     80

# =====================================================================
# Routing and supply
# =====================================================================

set route_layers        {M2 M7}
set supply_pin_layer    M7
set partition_models    {rxcm_bank rxcm_ingress}
