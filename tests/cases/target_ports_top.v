// ---------------------------------------------------------------------
// target_ports_top.v
// Top stand-in netlist with ports on ingress pins
// ---------------------------------------------------------------------

// ll_data[1:0] and cr_ready join the ingress directly. core_clk and
// app_ready meet a top buffer first and are not judged by the check.

module rxcm_top (core_clk, ll_data, cr_ready, app_ready);
  input core_clk;
  input [1:0] ll_data;
  output cr_ready;
  input app_ready;
  wire ready_buffered;
  wire clock_ingress;

  BUFx2_ASAP7_75t_R app_buf (.A(app_ready), .Y(ready_buffered));
  BUFx4_ASAP7_75t_R clock_buf (.A(core_clk), .Y(clock_ingress));
  rxcm_ingress u_ingress (.core_clk(clock_ingress),
    .ll_data({ll_data[1],
    ll_data[0]}),
    .cr_ready(cr_ready),
    .banks_ready(ready_buffered));
endmodule
