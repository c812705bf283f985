# ---------------------------------------------------------------------
# rxcm_top.shift.sdc
# Top-level constraints, scan shift mode
# ---------------------------------------------------------------------

# Times in ps, capacitance in fF.

# =====================================================================
# Clocks
# =====================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk reg_clk}]

# =====================================================================
# Mode
# =====================================================================

# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# =====================================================================
# Derates
# =====================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Port drive and load
# =====================================================================

set_load 10 [all_outputs]

# Timing models are written without a driver, because write_timing_model
# would count its delay into every arc.
if {![info exists ::env(RXCM_MODEL_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# The partitions' timing models carry no slew limit on their pins. The
# cells' own limit, set on the design, makes repair buffer the long nets
# between partitions (580 ps of slew at u_bank0/scan_in[3] in top run 11).
set_max_transition 320 [current_design]

# =====================================================================
# Crossings between reg_clk and core_clk
# =====================================================================

# The clocks stay asynchronous in shift, and no chain mixes them. A
# crossing is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# =====================================================================
# Port budgets, from the mean clock arrival
# =====================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# In shift mode the resets pass straight from the pins to the flops.
# Chain 7 runs on reg_clk.
set core_inputs [get_ports {ll_* app_ready app_pause_* rsv_valid rsv_release rsv_tag* rsv_func* rsv_len* core_rst_n
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cr_* app_valid app_sop app_eop app_data* app_dwen* app_func* rsv_ready rsv_resp_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[7]}]
set_input_delay  {*}$reg -max 4000 $register_inputs
set_input_delay  {*}$reg -min 0    $register_inputs
set_output_delay {*}$reg -max 4000 $register_outputs
set_output_delay {*}$reg -min 0    $register_outputs
