// ---------------------------------------------------------------------
// target_slvt_bank.v
// Bank stand-in netlist with half its cells SLVT
// ---------------------------------------------------------------------

module rxcm_bank (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire stage_1;
  wire stage_2;
  wire stage_3;

  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(core_clk), .D(in_data), .QN(stage_1));
  INVx1_ASAP7_75t_SL stage_1_inv (.A(stage_1), .Y(stage_2));
  BUFx2_ASAP7_75t_SL stage_2_buf (.A(stage_2), .Y(stage_3));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(core_clk), .D(stage_3), .QN(out_data));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
