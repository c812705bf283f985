# ---------------------------------------------------------------------
# rxcm_bank.shift.sdc
# Bank partition constraints, scan shift mode
# ---------------------------------------------------------------------

# Times in ps, capacitance in fF.

# =====================================================================
# core_clk
# =====================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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

set shift_inputs [get_ports {in_* limit_* profile_valid profile_func* profile_index* core_rst_n pause_* out_ready scan_in*}]
set shift_outputs [all_outputs]
set_input_delay  {*}$core -max 4000 $shift_inputs
set_input_delay  {*}$core -min 0    $shift_inputs
set_output_delay {*}$core -max 4000 $shift_outputs
set_output_delay {*}$core -min 0    $shift_outputs
