// ---------------------------------------------------------------------
// target_slvt_ingress.v
// Ingress stand-in netlist without SLVT cells
// ---------------------------------------------------------------------

module rxcm_ingress (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire stage_1;
  wire stage_2;

  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(core_clk), .D(in_data), .QN(stage_1));
  INVx1_ASAP7_75t_R stage_1_inv (.A(stage_1), .Y(stage_2));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(core_clk), .D(stage_2), .QN(out_data));
  fakeregfile_128x64 u_macro ();
endmodule
