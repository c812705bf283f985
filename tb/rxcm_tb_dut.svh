// ---------------------------------------------------------------------
// rxcm_tb_dut.svh
// Clocks, port signals and the design, included in each bench of rxcm_top
// ---------------------------------------------------------------------

    real core_period_ns = 0.8888;
    real reg_period_ns  = 10.0;

    rxcm_tb_if bus ();

    // ---------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.8888;
        end
        forever begin
            #(core_period_ns / 2.0);
            bus.core_clk = ~bus.core_clk;
        end
    end

    // Offset keeps the register clock edges away from the core edges
    initial begin
        #3.3;
        forever begin
            #(reg_period_ns / 2.0);
            bus.reg_clk = ~bus.reg_clk;
        end
    end

    // ---------------------------------------------------------------------
    // Design
    // ---------------------------------------------------------------------

    rxcm_top dut (
        .core_clk         (bus.core_clk),
        .core_rst_n       (bus.core_rst_n),
        .reg_clk          (bus.reg_clk),
        .reg_rst_n        (bus.reg_rst_n),
        .scan_en          (bus.scan_en),
        .test_mode        (bus.test_mode),
        .scan_in          (bus.scan_in),
        .scan_out         (bus.scan_out),
        .ll_valid         (bus.ll_valid),
        .ll_sop           (bus.ll_sop),
        .ll_eop           (bus.ll_eop),
        .ll_data          (bus.ll_data),
        .ll_dwen          (bus.ll_dwen),
        .ll_digest        (bus.ll_digest),
        .cr_ready         (bus.cr_ready),
        .cr_enable        (bus.cr_enable),
        .cr_init_ph       (bus.cr_init_ph),
        .cr_init_pd       (bus.cr_init_pd),
        .cr_init_nph      (bus.cr_init_nph),
        .cr_init_npd      (bus.cr_init_npd),
        .cr_ph_inc        (bus.cr_ph_inc),
        .cr_pd_inc        (bus.cr_pd_inc),
        .cr_nph_inc       (bus.cr_nph_inc),
        .cr_npd_inc       (bus.cr_npd_inc),
        .app_valid        (bus.app_valid),
        .app_ready        (bus.app_ready),
        .app_sop          (bus.app_sop),
        .app_eop          (bus.app_eop),
        .app_data         (bus.app_data),
        .app_dwen         (bus.app_dwen),
        .app_func         (bus.app_func),
        .app_pause_valid  (bus.app_pause_valid),
        .app_pause_func   (bus.app_pause_func),
        .app_pause_class  (bus.app_pause_class),
        .app_pause_set    (bus.app_pause_set),
        .rsv_valid        (bus.rsv_valid),
        .rsv_ready        (bus.rsv_ready),
        .rsv_release      (bus.rsv_release),
        .rsv_tag          (bus.rsv_tag),
        .rsv_func         (bus.rsv_func),
        .rsv_len          (bus.rsv_len),
        .rsv_resp_valid   (bus.rsv_resp_valid),
        .rsv_resp_tag     (bus.rsv_resp_tag),
        .rsv_resp_granted (bus.rsv_resp_granted),
        .reg_req          (bus.reg_req),
        .reg_write        (bus.reg_write),
        .reg_addr         (bus.reg_addr),
        .reg_wdata        (bus.reg_wdata),
        .reg_ack          (bus.reg_ack),
        .reg_rdata        (bus.reg_rdata),
        .reg_error        (bus.reg_error)
    );
