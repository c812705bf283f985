# ---------------------------------------------------------------------
# rxcm_top.func.sdc
# Top-level constraints, functional mode
# ---------------------------------------------------------------------

# Times in ps, capacitance in fF.

# =====================================================================
# Clocks
# =====================================================================

create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk reg_clk}]

# =====================================================================
# Mode
# =====================================================================

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# The clocks are asynchronous. Address, data and direction are held while
# the synchronized request is seen, and read data while the synchronized
# acknowledge is seen, so each crossing is bounded to one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# =====================================================================
# Asynchronous resets
# =====================================================================

# Each reset is asserted asynchronously and released through a two-flop
# synchronizer, so its input is bounded to one period of its clock.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold from the reset pins stays timed. In shift the pins reach the
# synchronizer flops' data inputs as ordinary inputs (83.7 ps short at SS
# in top run 14), and the same delay cells do no harm here.

# =====================================================================
# Port budgets, from the mean clock arrival
# =====================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# link layer in and credit return (west)
set_input_delay  {*}$core -max 355 [get_ports ll_*]
set_input_delay  {*}$core -min 0   [get_ports ll_*]
set_output_delay {*}$core -max 355 [get_ports cr_*]
set_output_delay {*}$core -min 0   [get_ports cr_*]

# application output and pause (east)
set application_inputs [get_ports {app_ready app_pause_*}]
set application_outputs [get_ports {app_valid app_sop app_eop app_data* app_dwen* app_func*}]
set_input_delay  {*}$core -max 445 $application_inputs
set_input_delay  {*}$core -min 0   $application_inputs
set_output_delay {*}$core -max 445 $application_outputs
set_output_delay {*}$core -min 0   $application_outputs

# completion reservation (south)
set reserve_inputs [get_ports {rsv_valid rsv_release rsv_tag* rsv_func* rsv_len*}]
set reserve_outputs [get_ports {rsv_ready rsv_resp_*}]
set_input_delay  {*}$core -max 400 $reserve_inputs
set_input_delay  {*}$core -min 0   $reserve_inputs
set_output_delay {*}$core -max 400 $reserve_outputs
set_output_delay {*}$core -min 0   $reserve_outputs

# resets (south): clocked here so that their paths are timed, while the
# bounds of the asynchronous resets above set the requirement. The late
# arrival starts at the clock edge itself, so that the bound counts from
# the pin as its comment says: from the mean clock arrival, as in top run
# 17, it gave the core reset 667 ps less and missed by 16.6 ps. Hold stays
# measured from the mean arrival, as at every other input, in an entry of
# its own (-add_delay): without it the second call replaced the first, and
# top run 18 still counted from the mean arrival (-5.2 ps).
set_input_delay  -clock core_clk -max 0    [get_ports core_rst_n]
set_input_delay  {*}$core -min 0 -add_delay [get_ports core_rst_n]
set_input_delay  -clock reg_clk  -max 4000 [get_ports reg_rst_n]
set_input_delay  {*}$reg  -min 0 -add_delay [get_ports reg_rst_n]

# register port (south)
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay  {*}$reg -max 4000 $register_inputs
set_input_delay  {*}$reg -min 0    $register_inputs
set_output_delay {*}$reg -max 4000 $register_outputs
set_output_delay {*}$reg -min 0    $register_outputs

# scan chain ends (south). They carry no data in this mode. The outside
# gets 100 ps, and the chain end the rest of the period, since it runs
# from a bank across the die to the south edge (0.109 ns of slack at a
# budget of 0 in top run 14, before its port buffer). Chain 7 runs on
# reg_clk and is timed as the register port.
set scan_budget 100
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core -min 0            $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0            $core_scan_outputs
set_input_delay  {*}$reg  -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$reg  -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg  -min 0    [get_ports {scan_out[7]}]
