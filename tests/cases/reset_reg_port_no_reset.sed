# ---------------------------------------------------------------------
# reset_reg_port_no_reset.sed
# Top netlist with the register port flops unreset
# ---------------------------------------------------------------------

# Every cell pin on the register port's synchronized reset takes a
# constant 1 instead. Only cell pins match, so the synchronizer inside the
# port keeps its reset. reg_error then stays unknown from power-up until
# the first request completes.
/^module \\top_reg_port\$/,/^endmodule/ s/\(\.[A-Z][A-Z0-9]*\)(reg_rst_n)/\1(1'b1)/
