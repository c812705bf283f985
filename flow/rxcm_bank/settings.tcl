# ---------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the bank partition
# ---------------------------------------------------------------------

# =====================================================================
# Outline
# =====================================================================

set core_width          396.9
set core_height         66.96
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

# Edge of each port group; the first match wins. The stream and the
# returns face the ingress on M4 rows (stream_pins.tcl), and the narrow
# limit port, profile, status, clock, reset and scan take the rest of the
# west edge.
set stream_pin_side     left
set stream_pin_offsets  {0.0}
set stream_pin_prefix   ""
set pin_edges {
    right {pause_* out_*}
    left  {core_clk core_rst_n scan_* test_mode limit_* profile_* init_done empty min_sum*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# Each scan chain runs out from the west edge along a band of the bank
# and back, so that it starts and ends by its ports (scan_restitch.tcl).
# Cut into quarters of the bank's length, chain 3 ended 280 um from the
# west edge, and scan_out[3] missed its budget by 59.5 ps after the tree
# (trial bank run 28).
set scan_chain_fold       1

# =====================================================================
# Placement
# =====================================================================

# Output registers held at their pins while the timing-driven placement
# runs (port_registers.tcl): in bank run 19 the output queue's port entry
# lay beside the payload memories, 570 ps of wire from the east pins.
set port_register_ports {arrival_* delivery_* cpl_free_* profile_done init_done empty
                         min_sum* out_*}

# Close to the utilization, so that the strip above the memory row, where
# only M6 crosses the row east to west, is not packed to 60% (bank run 13).
set place_density       0.54
set setup_margin        0
# Only the worst quarter of the failing endpoints is repaired, to keep the
# run short, and a repair after the tree stops after a number of moves.
set repair_tns_percent  25
set setup_repair_iterations 4000
# Cap on a setup repair after the tree, which runs only where flow.mk
# sets hold_setup_repair for the level. It is off for the bank.
set late_setup_repair_iterations 250
set max_utilization     70

# Extraction of bank run 18 read 1.31 times the placement estimate's wire
# capacitance on 561 sampled nets (1.32 on those over 3 fF), and setup at
# -309.8 ps where the estimate read -169.6 ps on the same routed database.
# With resistance and capacitance both scaled by 1.3 the estimate read
# -302.8 ps.
set rc_scale            1.3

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

# The tree's buffers stay out of the memory row and 2.16 um above it
# (cts.tcl). Clock wires through the row detoured round it at global
# route, and buffers pushed to the row's edge piled up on the first row
# above it, where the rail is weakest (bank run 16).
set clock_memory_margin 2.16

# Global route hands what overflow is left after 30 rounds to the
# detailed router, which clears local overflow, instead of stopping.
set route_allow_congestion  1
set route_congestion_rounds 30
