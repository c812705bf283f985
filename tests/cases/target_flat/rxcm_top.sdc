# ---------------------------------------------------------------------
# rxcm_top.sdc
# Stand-in constraints at a 200 ps period
# ---------------------------------------------------------------------

# Times in ps. The path from the ingress through five inverters into
# u_bank0 misses 200 ps at SS, while the others meet it.

create_clock -name core_clk -period 200 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_input_delay  40 -clock core_clk [get_ports in_data]
set_output_delay 0 -clock core_clk [get_ports out_data]
set_load 10 [get_ports out_data]
