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

    // -----------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------

    logic core_reset_n;
    logic reg_reset_n;

    top_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    top_reset_sync u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reg_reset_n)
    );

    // chains are stitched by the flow
    assign scan_out = '0;

    // -----------------------------------------------------------------
    // Nets between the partitions
    // -----------------------------------------------------------------

    // stream copies, bank b in slice b
    logic [3:0]    bank_in_valid;
    logic [3:0]    bank_in_sop;
    logic [3:0]    bank_in_eop;
    logic [1023:0] bank_in_data;
    logic [31:0]   bank_in_dwen;
    logic [35:0]   bank_in_func;
    logic [7:0]    bank_in_class;
    logic [3:0]    bank_in_drop;

    // pause to the banks
    logic [3:0]   pause_valid;
    logic [8:0]   pause_func;
    logic [1:0]   pause_class;
    logic         pause_set;

    // bank returns
    logic [3:0]   arrival_valid;
    logic [3:0]   arrival_nonposted;
    logic [19:0]  arrival_data;
    logic [3:0]   delivery_valid;
    logic [3:0]   delivery_nonposted;
    logic [19:0]  delivery_data;
    logic [3:0]   cpl_free_valid;
    logic [19:0]  cpl_free_rows;
    logic [3:0]   bank_init_done;
    logic [3:0]   bank_arrival_valid;
    logic [3:0]   bank_arrival_nonposted;
    logic [19:0]  bank_arrival_data;
    logic [3:0]   bank_delivery_valid;
    logic [3:0]   bank_delivery_nonposted;
    logic [19:0]  bank_delivery_data;
    logic [3:0]   bank_cpl_free_valid;
    logic [19:0]  bank_cpl_free_rows;
    logic         banks_ready;
    logic         ready_copy;

    // bank outputs
    logic [3:0]        out_valid;
    logic [3:0]        out_ready;
    logic [3:0]        out_sop;
    logic [3:0]        out_eop;
    logic [3:0][255:0] out_data;
    logic [3:0][7:0]   out_dwen;
    logic [3:0][8:0]   out_func;

    // configuration and status
    logic [3:0]   limit_valid;
    logic [5:0]   limit_addr;
    logic [7:0]   limit_data;
    logic [3:0]   profile_valid;
    logic [8:0]   profile_func;
    logic [2:0]   profile_index;
    logic [3:0]   profile_done;
    logic [3:0]   bank_empty;
    logic [71:0]  bank_min_sum;
    logic         fc_enable;
    logic [7:0]   window_ph;
    logic [11:0]  window_pd;
    logic [7:0]   window_nph;
    logic [11:0]  window_npd;
    logic [31:0]  cpl_space_headers;
    logic [31:0]  cpl_space_rows;
    logic         ingress_init_done;
    logic         tags_idle;
    logic         stream_beat;
    logic         error_ecrc;
    logic         error_format;
    logic         error_unexpected;
    logic         merge_busy;
    logic         return_valid;

    // -----------------------------------------------------------------
    // Ingress
    // -----------------------------------------------------------------

    rxcm_ingress u_ingress (
        .core_clk                (core_clk),
        .core_rst_n              (core_reset_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .scan_in                 (4'b0000),
        .scan_out                (),
        .ll_valid                (ll_valid),
        .ll_sop                  (ll_sop),
        .ll_eop                  (ll_eop),
        .ll_data                 (ll_data),
        .ll_dwen                 (ll_dwen),
        .ll_digest               (ll_digest),
        .cr_ready                (cr_ready),
        .cr_enable               (cr_enable),
        .cr_init_ph              (cr_init_ph),
        .cr_init_pd              (cr_init_pd),
        .cr_init_nph             (cr_init_nph),
        .cr_init_npd             (cr_init_npd),
        .cr_ph_inc               (cr_ph_inc),
        .cr_pd_inc               (cr_pd_inc),
        .cr_nph_inc              (cr_nph_inc),
        .cr_npd_inc              (cr_npd_inc),
        .rsv_valid               (rsv_valid),
        .rsv_ready               (rsv_ready),
        .rsv_release             (rsv_release),
        .rsv_tag                 (rsv_tag),
        .rsv_func                (rsv_func),
        .rsv_len                 (rsv_len),
        .rsv_resp_valid          (rsv_resp_valid),
        .rsv_resp_tag            (rsv_resp_tag),
        .rsv_resp_granted        (rsv_resp_granted),
        .bank_in_valid           (bank_in_valid),
        .bank_in_sop             (bank_in_sop),
        .bank_in_eop             (bank_in_eop),
        .bank_in_data            (bank_in_data),
        .bank_in_dwen            (bank_in_dwen),
        .bank_in_func            (bank_in_func),
        .bank_in_class           (bank_in_class),
        .bank_in_drop            (bank_in_drop),
        .bank_arrival_valid      (bank_arrival_valid),
        .bank_arrival_nonposted  (bank_arrival_nonposted),
        .bank_arrival_data       (bank_arrival_data),
        .bank_delivery_valid     (bank_delivery_valid),
        .bank_delivery_nonposted (bank_delivery_nonposted),
        .bank_delivery_data      (bank_delivery_data),
        .bank_cpl_free_valid     (bank_cpl_free_valid),
        .bank_cpl_free_rows      (bank_cpl_free_rows),
        .banks_ready             (banks_ready),
        .fc_enable               (fc_enable),
        .window_ph               (window_ph),
        .window_pd               (window_pd),
        .window_nph              (window_nph),
        .window_npd              (window_npd),
        .cpl_space_headers       (cpl_space_headers),
        .cpl_space_rows          (cpl_space_rows),
        .init_done               (ingress_init_done),
        .tags_idle               (tags_idle),
        .stream_beat             (stream_beat),
        .error_ecrc              (error_ecrc),
        .error_format            (error_format),
        .error_unexpected        (error_unexpected)
    );

    // -----------------------------------------------------------------
    // West channel
    // -----------------------------------------------------------------

    top_fanout u_fanout (
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .ready_copy      (ready_copy),
        .app_pause_valid (app_pause_valid),
        .app_pause_func  (app_pause_func),
        .app_pause_class (app_pause_class),
        .app_pause_set   (app_pause_set),
        .pause_valid     (pause_valid),
        .pause_func      (pause_func),
        .pause_class     (pause_class),
        .pause_set       (pause_set)
    );

    top_returns u_returns (
        .core_clk                (core_clk),
        .core_rst_n              (core_reset_n),
        .arrival_valid           (arrival_valid),
        .arrival_nonposted       (arrival_nonposted),
        .arrival_data            (arrival_data),
        .delivery_valid          (delivery_valid),
        .delivery_nonposted      (delivery_nonposted),
        .delivery_data           (delivery_data),
        .cpl_free_valid          (cpl_free_valid),
        .cpl_free_rows           (cpl_free_rows),
        .init_done               (bank_init_done),
        .ingress_init_done       (ingress_init_done),
        .bank_arrival_valid      (bank_arrival_valid),
        .bank_arrival_nonposted  (bank_arrival_nonposted),
        .bank_arrival_data       (bank_arrival_data),
        .bank_delivery_valid     (bank_delivery_valid),
        .bank_delivery_nonposted (bank_delivery_nonposted),
        .bank_delivery_data      (bank_delivery_data),
        .bank_cpl_free_valid     (bank_cpl_free_valid),
        .bank_cpl_free_rows      (bank_cpl_free_rows),
        .banks_ready             (banks_ready),
        .ready_copy              (ready_copy)
    );

    // -----------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------

    rxcm_bank u_bank0 (
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (4'b0000),
        .scan_out              (),
        .in_valid              (bank_in_valid[0]),
        .in_sop                (bank_in_sop[0]),
        .in_eop                (bank_in_eop[0]),
        .in_data               (bank_in_data[255:0]),
        .in_dwen               (bank_in_dwen[7:0]),
        .in_func               (bank_in_func[8:0]),
        .in_class              (bank_in_class[1:0]),
        .in_drop               (bank_in_drop[0]),
        .arrival_valid         (arrival_valid[0]),
        .arrival_nonposted     (arrival_nonposted[0]),
        .arrival_data          (arrival_data[4:0]),
        .delivery_valid        (delivery_valid[0]),
        .delivery_nonposted    (delivery_nonposted[0]),
        .delivery_data         (delivery_data[4:0]),
        .cpl_free_valid        (cpl_free_valid[0]),
        .cpl_free_rows         (cpl_free_rows[4:0]),
        .limit_valid           (limit_valid[0]),
        .limit_addr            (limit_addr),
        .limit_data            (limit_data),
        .profile_valid         (profile_valid[0]),
        .profile_func          (profile_func),
        .profile_index         (profile_index),
        .profile_done          (profile_done[0]),
        .init_done             (bank_init_done[0]),
        .empty                 (bank_empty[0]),
        .min_sum               (bank_min_sum[17:0]),
        .pause_valid           (pause_valid[0]),
        .pause_func            (pause_func),
        .pause_class           (pause_class),
        .pause_set             (pause_set),
        .out_valid             (out_valid[0]),
        .out_ready             (out_ready[0]),
        .out_sop               (out_sop[0]),
        .out_eop               (out_eop[0]),
        .out_data              (out_data[0]),
        .out_dwen              (out_dwen[0]),
        .out_func              (out_func[0])
    );

    rxcm_bank u_bank1 (
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (4'b0000),
        .scan_out              (),
        .in_valid              (bank_in_valid[1]),
        .in_sop                (bank_in_sop[1]),
        .in_eop                (bank_in_eop[1]),
        .in_data               (bank_in_data[511:256]),
        .in_dwen               (bank_in_dwen[15:8]),
        .in_func               (bank_in_func[17:9]),
        .in_class              (bank_in_class[3:2]),
        .in_drop               (bank_in_drop[1]),
        .arrival_valid         (arrival_valid[1]),
        .arrival_nonposted     (arrival_nonposted[1]),
        .arrival_data          (arrival_data[9:5]),
        .delivery_valid        (delivery_valid[1]),
        .delivery_nonposted    (delivery_nonposted[1]),
        .delivery_data         (delivery_data[9:5]),
        .cpl_free_valid        (cpl_free_valid[1]),
        .cpl_free_rows         (cpl_free_rows[9:5]),
        .limit_valid           (limit_valid[1]),
        .limit_addr            (limit_addr),
        .limit_data            (limit_data),
        .profile_valid         (profile_valid[1]),
        .profile_func          (profile_func),
        .profile_index         (profile_index),
        .profile_done          (profile_done[1]),
        .init_done             (bank_init_done[1]),
        .empty                 (bank_empty[1]),
        .min_sum               (bank_min_sum[35:18]),
        .pause_valid           (pause_valid[1]),
        .pause_func            (pause_func),
        .pause_class           (pause_class),
        .pause_set             (pause_set),
        .out_valid             (out_valid[1]),
        .out_ready             (out_ready[1]),
        .out_sop               (out_sop[1]),
        .out_eop               (out_eop[1]),
        .out_data              (out_data[1]),
        .out_dwen              (out_dwen[1]),
        .out_func              (out_func[1])
    );

    rxcm_bank u_bank2 (
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (4'b0000),
        .scan_out              (),
        .in_valid              (bank_in_valid[2]),
        .in_sop                (bank_in_sop[2]),
        .in_eop                (bank_in_eop[2]),
        .in_data               (bank_in_data[767:512]),
        .in_dwen               (bank_in_dwen[23:16]),
        .in_func               (bank_in_func[26:18]),
        .in_class              (bank_in_class[5:4]),
        .in_drop               (bank_in_drop[2]),
        .arrival_valid         (arrival_valid[2]),
        .arrival_nonposted     (arrival_nonposted[2]),
        .arrival_data          (arrival_data[14:10]),
        .delivery_valid        (delivery_valid[2]),
        .delivery_nonposted    (delivery_nonposted[2]),
        .delivery_data         (delivery_data[14:10]),
        .cpl_free_valid        (cpl_free_valid[2]),
        .cpl_free_rows         (cpl_free_rows[14:10]),
        .limit_valid           (limit_valid[2]),
        .limit_addr            (limit_addr),
        .limit_data            (limit_data),
        .profile_valid         (profile_valid[2]),
        .profile_func          (profile_func),
        .profile_index         (profile_index),
        .profile_done          (profile_done[2]),
        .init_done             (bank_init_done[2]),
        .empty                 (bank_empty[2]),
        .min_sum               (bank_min_sum[53:36]),
        .pause_valid           (pause_valid[2]),
        .pause_func            (pause_func),
        .pause_class           (pause_class),
        .pause_set             (pause_set),
        .out_valid             (out_valid[2]),
        .out_ready             (out_ready[2]),
        .out_sop               (out_sop[2]),
        .out_eop               (out_eop[2]),
        .out_data              (out_data[2]),
        .out_dwen              (out_dwen[2]),
        .out_func              (out_func[2])
    );

    rxcm_bank u_bank3 (
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (4'b0000),
        .scan_out              (),
        .in_valid              (bank_in_valid[3]),
        .in_sop                (bank_in_sop[3]),
        .in_eop                (bank_in_eop[3]),
        .in_data               (bank_in_data[1023:768]),
        .in_dwen               (bank_in_dwen[31:24]),
        .in_func               (bank_in_func[35:27]),
        .in_class              (bank_in_class[7:6]),
        .in_drop               (bank_in_drop[3]),
        .arrival_valid         (arrival_valid[3]),
        .arrival_nonposted     (arrival_nonposted[3]),
        .arrival_data          (arrival_data[19:15]),
        .delivery_valid        (delivery_valid[3]),
        .delivery_nonposted    (delivery_nonposted[3]),
        .delivery_data         (delivery_data[19:15]),
        .cpl_free_valid        (cpl_free_valid[3]),
        .cpl_free_rows         (cpl_free_rows[19:15]),
        .limit_valid           (limit_valid[3]),
        .limit_addr            (limit_addr),
        .limit_data            (limit_data),
        .profile_valid         (profile_valid[3]),
        .profile_func          (profile_func),
        .profile_index         (profile_index),
        .profile_done          (profile_done[3]),
        .init_done             (bank_init_done[3]),
        .empty                 (bank_empty[3]),
        .min_sum               (bank_min_sum[71:54]),
        .pause_valid           (pause_valid[3]),
        .pause_func            (pause_func),
        .pause_class           (pause_class),
        .pause_set             (pause_set),
        .out_valid             (out_valid[3]),
        .out_ready             (out_ready[3]),
        .out_sop               (out_sop[3]),
        .out_eop               (out_eop[3]),
        .out_data              (out_data[3]),
        .out_dwen              (out_dwen[3]),
        .out_func              (out_func[3])
    );

    // -----------------------------------------------------------------
    // East channel
    // -----------------------------------------------------------------

    top_merge u_merge (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_sop    (out_sop),
        .out_eop    (out_eop),
        .out_data   (out_data),
        .out_dwen   (out_dwen),
        .out_func   (out_func),
        .app_valid  (app_valid),
        .app_ready  (app_ready),
        .app_sop    (app_sop),
        .app_eop    (app_eop),
        .app_data   (app_data),
        .app_dwen   (app_dwen),
        .app_func   (app_func),
        .busy       (merge_busy)
    );

    // -----------------------------------------------------------------
    // South channel
    // -----------------------------------------------------------------

    assign return_valid = (|bank_arrival_valid) || (|bank_delivery_valid) || (|bank_cpl_free_valid);

    top_regs u_regs (
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .reg_clk               (reg_clk),
        .reg_rst_n             (reg_reset_n),
        .scan_en               (scan_en),
        .reg_req               (reg_req),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .reg_error             (reg_error),
        .ready_copy            (ready_copy),
        .stream_beat           (stream_beat),
        .return_valid          (return_valid),
        .merge_busy            (merge_busy),
        .bank_empty            (bank_empty),
        .bank_min_sum          (bank_min_sum),
        .bank_profile_done     (profile_done),
        .tags_idle             (tags_idle),
        .error_ecrc            (error_ecrc),
        .error_format          (error_format),
        .error_unexpected      (error_unexpected),
        .limit_valid           (limit_valid),
        .limit_addr            (limit_addr),
        .limit_data            (limit_data),
        .profile_valid         (profile_valid),
        .profile_func          (profile_func),
        .profile_index         (profile_index),
        .fc_enable             (fc_enable),
        .window_ph             (window_ph),
        .window_pd             (window_pd),
        .window_nph            (window_nph),
        .window_npd            (window_npd),
        .cpl_space_headers     (cpl_space_headers),
        .cpl_space_rows        (cpl_space_rows)
    );

endmodule
