// ---------------------------------------------------------------------
// target_slvt_top.v
// Top stand-in netlist over four banks and the ingress
// ---------------------------------------------------------------------

// Bank cells 4 x 2 SLVT of 4, ingress 0 of 3, top 1 of 2: the bank is at
// 50% and the design at 9 of 21 (42.9%).

module rxcm_top (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire [4:0] link;
  wire top_in;

  BUFx2_ASAP7_75t_SL in_buf (.A(in_data), .Y(top_in));
  rxcm_ingress u_ingress (.core_clk(core_clk), .in_data(top_in), .out_data(link[0]));
  rxcm_bank u_bank0 (.core_clk(core_clk), .in_data(link[0]), .out_data(link[1]));
  rxcm_bank u_bank1 (.core_clk(core_clk), .in_data(link[1]), .out_data(link[2]));
  rxcm_bank u_bank2 (.core_clk(core_clk), .in_data(link[2]), .out_data(link[3]));
  rxcm_bank u_bank3 (.core_clk(core_clk), .in_data(link[3]), .out_data(link[4]));
  BUFx2_ASAP7_75t_L out_buf (.A(link[4]), .Y(out_data));
endmodule
