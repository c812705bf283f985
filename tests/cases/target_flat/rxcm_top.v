// ---------------------------------------------------------------------
// rxcm_top.v
// Top stand-in with a long path into the first bank
// ---------------------------------------------------------------------

module rxcm_top (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire [4:0] link;
  wire [5:0] chain;

  rxcm_ingress u_ingress (.core_clk(core_clk), .in_data(in_data), .out_data(chain[0]));
  INVx1_ASAP7_75t_R chain_1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_R chain_2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_R chain_3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_R chain_4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_R chain_5 (.A(chain[4]), .Y(link[0]));
  rxcm_bank u_bank0 (.core_clk(core_clk), .in_data(link[0]), .out_data(link[1]));
  rxcm_bank u_bank1 (.core_clk(core_clk), .in_data(link[1]), .out_data(link[2]));
  rxcm_bank u_bank2 (.core_clk(core_clk), .in_data(link[2]), .out_data(link[3]));
  rxcm_bank u_bank3 (.core_clk(core_clk), .in_data(link[3]), .out_data(link[4]));
  BUFx2_ASAP7_75t_R out_buf (.A(link[4]), .Y(out_data));
endmodule
