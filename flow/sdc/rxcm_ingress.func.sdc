# ---------------------------------------------------------------------
# rxcm_ingress.func.sdc
# Ingress partition constraints, functional mode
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

# The chip's budgets at the die edge, plus the top's wire to these pins.
set edge_wire       20
set link_budget     [expr {355 + $edge_wire}]
set reserve_budget  [expr {400 + $edge_wire}]

# Share of each boundary path taken in the top and its channel register.
set channel_input   450
set channel_output  450

# A stream copy feeds the bank's input register across the west channel,
# with no register between. The bank keeps its 450 ps, and the copy leaves
# 186.2 ps for the crossing and the skew between the two partitions.
set stream_output   600

# link layer in and credit return (west)
set_input_delay  {*}$core -max $link_budget [get_ports ll_*]
set_input_delay  {*}$core -min 0            [get_ports ll_*]
set_output_delay {*}$core -max $link_budget [get_ports cr_*]
set_output_delay {*}$core -min 0            [get_ports cr_*]

# completion reservation (south)
set reserve_inputs [get_ports {rsv_valid rsv_release rsv_tag* rsv_func* rsv_len*}]
set reserve_outputs [get_ports {rsv_ready rsv_resp_*}]
set_input_delay  {*}$core -max $reserve_budget $reserve_inputs
set_input_delay  {*}$core -min 0               $reserve_inputs
set_output_delay {*}$core -max $reserve_budget $reserve_outputs
set_output_delay {*}$core -min 0               $reserve_outputs

# bank returns, configuration and status (east)
set east_inputs [get_ports {bank_arrival_* bank_delivery_* bank_cpl_free_* banks_ready fc_enable
                            window_* cpl_space_* core_rst_n}]
set east_outputs [get_ports {init_done tags_idle stream_beat error_*}]
set_input_delay  {*}$core -max $channel_input  $east_inputs
set_input_delay  {*}$core -min 0               $east_inputs
set_output_delay {*}$core -max $channel_output $east_outputs
set_output_delay {*}$core -min 0               $east_outputs

# stream copies (east)
set_output_delay {*}$core -max $stream_output [get_ports bank_in_*]
set_output_delay {*}$core -min 0              [get_ports bank_in_*]

# Scan ports carry no data in this mode. They are timed so that no
# endpoint is left unconstrained, at a budget that also closes the path
# from scan_in to scan_out that an unstitched partition has.
set scan_budget 300
set_input_delay  {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core -min 0            [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]
