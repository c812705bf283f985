# ---------------------------------------------------------------------
# rxcm_bank.func.sdc
# Bank partition constraints, functional mode
# ---------------------------------------------------------------------

# Times in ps, capacitance in fF.

# =====================================================================
# core_clk
# =====================================================================

create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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

# The memories have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =====================================================================
# Port drive and load
# =====================================================================

set_load 10 [all_outputs]

# Timing models are written without a driver, because write_timing_model
# would count its delay into every arc.
if {![info exists ::env(RXCM_MODEL_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# =====================================================================
# Port budgets, from the mean arrival of core_clk
# =====================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Share of each boundary path taken in the top and its channel register.
set channel_input  450
set channel_output 450

# stream in, returns, configuration and status (west)
set west_inputs [get_ports {in_* limit_* profile_valid profile_func* profile_index* core_rst_n}]
set west_outputs [get_ports {arrival_* delivery_* cpl_free_* profile_done init_done empty min_sum*}]
set_input_delay  {*}$core -max $channel_input  $west_inputs
set_input_delay  {*}$core -min 0               $west_inputs
set_output_delay {*}$core -max $channel_output $west_outputs
set_output_delay {*}$core -min 0               $west_outputs

# pause and stream out (east)
set east_inputs [get_ports {pause_* out_ready}]
set east_outputs [get_ports {out_valid out_sop out_eop out_data* out_dwen* out_func*}]
set_input_delay  {*}$core -max $channel_input  $east_inputs
set_input_delay  {*}$core -min 0               $east_inputs
set_output_delay {*}$core -max $channel_output $east_outputs
set_output_delay {*}$core -min 0               $east_outputs

# Scan ports carry no data in this mode. They are timed so that no
# endpoint is left unconstrained, at a budget that also closes the path
# from scan_in to scan_out that an unstitched partition has.
set scan_budget 300
set_input_delay  {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core -min 0            [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]
