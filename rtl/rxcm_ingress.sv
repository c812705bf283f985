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

    // TLP stream to the fan-out (east)
    output logic         tlp_valid,
    output logic         tlp_sop,
    output logic         tlp_eop,
    output logic [255:0] tlp_data,
    output logic [7:0]   tlp_dwen,
    output logic [10:0]  tlp_func,
    output logic [1:0]   tlp_class,
    output logic         tlp_drop,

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
    output logic         error_ecrc,
    output logic         error_format,
    output logic         error_unexpected
);

endmodule
