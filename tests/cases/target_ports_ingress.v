// ---------------------------------------------------------------------
// target_ports_ingress.v
// Ingress stand-in netlist with one unbuffered pin
// ---------------------------------------------------------------------

// ll_data[0] and cr_ready are buffered, ll_data[1] meets a NAND gate.

module rxcm_ingress (core_clk, ll_data, cr_ready, banks_ready);
  input core_clk;
  input [1:0] ll_data;
  output cr_ready;
  input banks_ready;
  wire [1:0] data;
  wire ready;

  BUFx2_ASAP7_75t_R input1 (.A(ll_data[0]), .Y(data[0]));
  NAND2x1_ASAP7_75t_R gate1 (.A(ll_data[1]), .B(banks_ready), .Y(data[1]));
  AND2x2_ASAP7_75t_R gate2 (.A(data[0]), .B(data[1]), .Y(ready));
  BUFx2_ASAP7_75t_R output1 (.A(ready), .Y(cr_ready));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(core_clk), .D(ready), .QN());
endmodule
