// ---------------------------------------------------------------------
// rxcm_bank.v
// Bank stand-in with one register at each port
// ---------------------------------------------------------------------

module rxcm_bank (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire held;

  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(core_clk), .D(in_data), .QN(held));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(core_clk), .D(held), .QN(out_data));
endmodule
