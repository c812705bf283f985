// ---------------------------------------------------------------------
// rxcm_ingress.sv
// Ingress partition: checks, mapping, tags, credit
// ---------------------------------------------------------------------

module rxcm_ingress
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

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

    // TLP stream copies, bank b in slice b (east)
    output logic [3:0]   bank_in_valid,
    output logic [3:0]   bank_in_sop,
    output logic [3:0]   bank_in_eop,
    output logic [1023:0] bank_in_data,
    output logic [31:0]  bank_in_dwen,
    output logic [35:0]  bank_in_func,
    output logic [7:0]   bank_in_class,
    output logic [3:0]   bank_in_drop,

    // returns from the banks, bank b in bits of index b (east)
    input  logic [3:0]   bank_arrival_valid,
    input  logic [3:0]   bank_arrival_nonposted,
    input  logic [19:0]  bank_arrival_data,
    input  logic [3:0]   bank_delivery_valid,
    input  logic [3:0]   bank_delivery_nonposted,
    input  logic [19:0]  bank_delivery_data,
    input  logic [3:0]   bank_cpl_free_valid,
    input  logic [19:0]  bank_cpl_free_rows,

    // configuration and status (east)
    input  logic         banks_ready,
    input  logic         fc_enable,
    input  logic [7:0]   window_ph,
    input  logic [11:0]  window_pd,
    input  logic [7:0]   window_nph,
    input  logic [11:0]  window_npd,
    input  logic [31:0]  cpl_space_headers,
    input  logic [31:0]  cpl_space_rows,
    output logic         init_done,
    output logic         tags_idle,
    output logic         stream_beat,
    output logic         error_ecrc,
    output logic         error_format,
    output logic         error_unexpected
);

    // -----------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------

    // The chains are stitched at scan insertion and pass straight
    // through until then.
    assign scan_out = scan_in;

    // -----------------------------------------------------------------
    // Reset
    // -----------------------------------------------------------------

    // The reset port is registered once before it fans out to every flop,
    // so the reset tree has a whole cycle instead of the channel budget.
    // The partition therefore leaves and enters reset one cycle after its
    // port.
    logic reset_n;

    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // -----------------------------------------------------------------
    // Stream activity
    // -----------------------------------------------------------------

    // A registered copy of ll_valid for the top's quiet window. The top's
    // ll_ ports face this partition's west edge and the window counter
    // sits in the south channel, so the activity leaves from this
    // partition's south-east pins instead of crossing it on a top wire.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            stream_beat <= 1'b0;
        end else begin
            stream_beat <= ll_valid;
        end
    end

    // -----------------------------------------------------------------
    // Input register and format checks
    // -----------------------------------------------------------------

    logic         completion_next;
    logic         in_valid;
    logic         in_sop;
    logic [255:0] in_data;
    logic [7:0]   in_dwen;
    logic [31:0]  in_digest;
    logic         header_accept;

    logic         beat_valid;
    logic         beat_sop;
    logic         beat_eop;
    logic         beat_format;
    logic [255:0] beat_data;
    logic [7:0]   beat_dwen;
    logic [1:0]   beat_class;
    logic [10:0]  beat_func;
    logic         beat_credit;
    logic         beat_nonposted;
    logic [4:0]   beat_credit_data;

    logic         header_error;
    logic         header_drop_valid;
    logic         header_drop_nonposted;
    logic [8:0]   header_drop_data;

    ing_parse u_parse (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .ready            (cr_ready),
        .ll_valid         (ll_valid),
        .ll_sop           (ll_sop),
        .ll_eop           (ll_eop),
        .ll_data          (ll_data),
        .ll_dwen          (ll_dwen),
        .ll_digest        (ll_digest),
        .completion_next  (completion_next),
        .in_valid         (in_valid),
        .in_sop           (in_sop),
        .in_data          (in_data),
        .in_dwen          (in_dwen),
        .in_digest        (in_digest),
        .header_accept    (header_accept),
        .beat_valid       (beat_valid),
        .beat_sop         (beat_sop),
        .beat_eop         (beat_eop),
        .beat_format      (beat_format),
        .beat_data        (beat_data),
        .beat_dwen        (beat_dwen),
        .beat_class       (beat_class),
        .beat_credit      (beat_credit),
        .beat_nonposted   (beat_nonposted),
        .beat_credit_data (beat_credit_data),
        .header_error     (header_error),
        .drop_valid       (header_drop_valid),
        .drop_nonposted   (header_drop_nonposted),
        .drop_data        (header_drop_data)
    );

    // -----------------------------------------------------------------
    // ECRC
    // -----------------------------------------------------------------

    logic check_fail;

    ing_ecrc u_ecrc (
        .clk         (core_clk),
        .rst_n       (reset_n),
        .beat_valid  (in_valid),
        .beat_sop    (in_sop),
        .beat_data   (in_data),
        .beat_dwen   (in_dwen),
        .beat_digest (in_digest),
        .check_fail  (check_fail)
    );

    // -----------------------------------------------------------------
    // Mapping
    // -----------------------------------------------------------------

    logic       lookup_valid;
    logic [9:0] lookup_tag;
    logic [6:0] lookup_length;
    logic       lookup_data;

    ing_map u_map (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .header_accept (header_accept),
        .header        (in_data[127:0]),
        .func          (beat_func),
        .lookup_valid  (lookup_valid),
        .lookup_tag    (lookup_tag),
        .lookup_length (lookup_length),
        .lookup_data   (lookup_data)
    );

    // -----------------------------------------------------------------
    // Tag table
    // -----------------------------------------------------------------

    logic        ready_next;
    logic        lookup_done;
    logic        lookup_hit;
    logic [10:0] lookup_func;

    ing_tag u_tag (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .rsv_valid           (rsv_valid),
        .rsv_ready           (rsv_ready),
        .rsv_release         (rsv_release),
        .rsv_tag             (rsv_tag),
        .rsv_func            (rsv_func),
        .rsv_len             (rsv_len),
        .rsv_resp_valid      (rsv_resp_valid),
        .rsv_resp_tag        (rsv_resp_tag),
        .rsv_resp_granted    (rsv_resp_granted),
        .ready_next          (ready_next),
        .completion_next     (completion_next),
        .lookup_valid        (lookup_valid),
        .lookup_tag          (lookup_tag),
        .lookup_length       (lookup_length),
        .lookup_data         (lookup_data),
        .lookup_done         (lookup_done),
        .lookup_hit          (lookup_hit),
        .lookup_func         (lookup_func),
        .bank_cpl_free_valid (bank_cpl_free_valid),
        .bank_cpl_free_rows  (bank_cpl_free_rows),
        .fc_enable           (fc_enable),
        .cpl_space_headers   (cpl_space_headers),
        .cpl_space_rows      (cpl_space_rows),
        .init_done           (init_done),
        .tags_idle           (tags_idle)
    );

    // -----------------------------------------------------------------
    // Stream copies
    // -----------------------------------------------------------------

    logic       tlp_drop_valid;
    logic       tlp_drop_nonposted;
    logic [4:0] tlp_drop_data;

    ing_stream u_stream (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .beat_valid       (beat_valid),
        .beat_sop         (beat_sop),
        .beat_eop         (beat_eop),
        .beat_format      (beat_format),
        .beat_data        (beat_data),
        .beat_dwen        (beat_dwen),
        .beat_class       (beat_class),
        .beat_func        (beat_func),
        .beat_credit      (beat_credit),
        .beat_nonposted   (beat_nonposted),
        .beat_credit_data (beat_credit_data),
        .check_fail       (check_fail),
        .lookup_done      (lookup_done),
        .lookup_hit       (lookup_hit),
        .lookup_func      (lookup_func),
        .header_error     (header_error),
        .bank_in_valid    (bank_in_valid),
        .bank_in_sop      (bank_in_sop),
        .bank_in_eop      (bank_in_eop),
        .bank_in_data     (bank_in_data),
        .bank_in_dwen     (bank_in_dwen),
        .bank_in_func     (bank_in_func),
        .bank_in_class    (bank_in_class),
        .bank_in_drop     (bank_in_drop),
        .error_ecrc       (error_ecrc),
        .error_format     (error_format),
        .error_unexpected (error_unexpected),
        .drop_valid       (tlp_drop_valid),
        .drop_nonposted   (tlp_drop_nonposted),
        .drop_data        (tlp_drop_data)
    );

    // -----------------------------------------------------------------
    // Credit return
    // -----------------------------------------------------------------

    ing_credit u_credit (
        .clk                     (core_clk),
        .rst_n                   (reset_n),
        .bank_arrival_valid      (bank_arrival_valid),
        .bank_arrival_nonposted  (bank_arrival_nonposted),
        .bank_arrival_data       (bank_arrival_data),
        .bank_delivery_valid     (bank_delivery_valid),
        .bank_delivery_nonposted (bank_delivery_nonposted),
        .bank_delivery_data      (bank_delivery_data),
        .header_drop_valid       (header_drop_valid),
        .header_drop_nonposted   (header_drop_nonposted),
        .header_drop_data        (header_drop_data),
        .tlp_drop_valid          (tlp_drop_valid),
        .tlp_drop_nonposted      (tlp_drop_nonposted),
        .tlp_drop_data           (tlp_drop_data),
        .banks_ready             (banks_ready),
        .init_done               (init_done),
        .fc_enable               (fc_enable),
        .window_ph               (window_ph),
        .window_pd               (window_pd),
        .window_nph              (window_nph),
        .window_npd              (window_npd),
        .ready_next              (ready_next),
        .cr_ready                (cr_ready),
        .cr_enable               (cr_enable),
        .cr_init_ph              (cr_init_ph),
        .cr_init_pd              (cr_init_pd),
        .cr_init_nph             (cr_init_nph),
        .cr_init_npd             (cr_init_npd),
        .cr_ph_inc               (cr_ph_inc),
        .cr_pd_inc               (cr_pd_inc),
        .cr_nph_inc              (cr_nph_inc),
        .cr_npd_inc              (cr_npd_inc)
    );

endmodule
