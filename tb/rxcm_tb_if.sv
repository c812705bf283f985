// ---------------------------------------------------------------------
// rxcm_tb_if.sv
// Testbench signals at the rxcm_top ports
// ---------------------------------------------------------------------

`timescale 1ns/1ps

interface rxcm_tb_if;

    // clocks, resets and scan
    logic         core_clk = 0;
    logic         core_rst_n = 0;
    logic         reg_clk = 0;
    logic         reg_rst_n = 0;
    logic         scan_en = 0;
    logic         test_mode = 0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    // link layer
    logic         ll_valid = 0;
    logic         ll_sop = 0;
    logic         ll_eop = 0;
    logic [255:0] ll_data = '0;
    logic [7:0]   ll_dwen = '0;
    logic [31:0]  ll_digest = '0;

    // credit return
    logic         cr_ready;
    logic         cr_enable;
    logic [7:0]   cr_init_ph;
    logic [11:0]  cr_init_pd;
    logic [7:0]   cr_init_nph;
    logic [11:0]  cr_init_npd;
    logic [3:0]   cr_ph_inc;
    logic [7:0]   cr_pd_inc;
    logic [3:0]   cr_nph_inc;
    logic [3:0]   cr_npd_inc;

    // application
    logic         app_valid;
    logic         app_ready = 0;
    logic         app_sop;
    logic         app_eop;
    logic [255:0] app_data;
    logic [7:0]   app_dwen;
    logic [10:0]  app_func;
    logic         app_pause_valid = 0;
    logic [10:0]  app_pause_func = '0;
    logic [1:0]   app_pause_class = '0;
    logic         app_pause_set = 0;

    // reservation
    logic         rsv_valid = 0;
    logic         rsv_ready;
    logic         rsv_release = 0;
    logic [9:0]   rsv_tag = '0;
    logic [10:0]  rsv_func = '0;
    logic [7:0]   rsv_len = '0;
    logic         rsv_resp_valid;
    logic [9:0]   rsv_resp_tag;
    logic         rsv_resp_granted;

    // register port
    logic         reg_req = 0;
    logic         reg_write = 0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_error;

endinterface
