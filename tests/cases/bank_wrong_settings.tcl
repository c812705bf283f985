# ---------------------------------------------------------------------
# bank_wrong_settings.tcl
# Bank settings that break the floorplan targets
# ---------------------------------------------------------------------

# The floorplan check must refuse this file: utilization 60%, routing to
# M7, supply pins on M7, the stream out on the west edge and a memory pin
# gap wider than the one placed.

set core_width          272.16
set core_height         54.00
set core_margin         1.08
set target_utilization  0.60

set macro_master        fakeregfile_128x64
set macro_roles {
    enqueue  *u_admit*          4
    payload  *u_payload*        4
    header   *u_header*         3
    dequeue  *u_deliver*        4
}
set macro_layout        row
set macro_origin        {30.24 0.0}
set macro_pin_gap       16.20
set macro_back_gap      0.00
set macro_stack_gap     0.00
set macro_halo          0.50

set pin_edges {
    left  {out_* core_clk core_rst_n scan_* test_mode in_* arrival_* delivery_*
           cpl_free_* cfg_* profile_* init_done empty min_sum*}
    right {pause_*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

set place_density       0.60
set setup_margin        0
set max_utilization     70

set route_layers        {M2 M7}
set supply_pin_layer    M7
set partition_models    {}
