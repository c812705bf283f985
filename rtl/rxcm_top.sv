// ---------------------------------------------------------------------
// rxcm_top.sv
// Receive credit and queue manager top level
// ---------------------------------------------------------------------

module rxcm_top
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // scan (south)
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // link layer TLP input (west)
    input  logic         ll_valid,
    input  logic         ll_sop,
    input  logic         ll_eop,
    input  logic [255:0] ll_data,
    input  logic [7:0]   ll_dwen,
    input  logic [31:0]  ll_digest,

    // credit return (west)
    output logic         cr_ready,
    output logic         cr_enable,
    output logic [7:0]   cr_init_ph,
    output logic [11:0]  cr_init_pd,
    output logic [7:0]   cr_init_nph,
    output logic [11:0]  cr_init_npd,
    output logic [3:0]   cr_ph_inc,
    output logic [7:0]   cr_pd_inc,
    output logic [3:0]   cr_nph_inc,
    output logic [3:0]   cr_npd_inc,

    // application output and pause (east)
    output logic         app_valid,
    input  logic         app_ready,
    output logic         app_sop,
    output logic         app_eop,
    output logic [255:0] app_data,
    output logic [7:0]   app_dwen,
    output logic [10:0]  app_func,
    input  logic         app_pause_valid,
    input  logic [10:0]  app_pause_func,
    input  logic [1:0]   app_pause_class,
    input  logic         app_pause_set,

    // completion reservation (south)
    input  logic         rsv_valid,
    output logic         rsv_ready,
    input  logic         rsv_release,
    input  logic [9:0]   rsv_tag,
    input  logic [10:0]  rsv_func,
    input  logic [7:0]   rsv_len,
    output logic         rsv_resp_valid,
    output logic [9:0]   rsv_resp_tag,
    output logic         rsv_resp_granted,

    // register port (south)
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_error
);

endmodule
