// ---------------------------------------------------------------------
// rxcm_bank.sv
// Bank partition: 512 functions' queues
// ---------------------------------------------------------------------

module rxcm_bank
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // TLP stream from the fan-out (west)
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [255:0] in_data,
    input  logic [7:0]   in_dwen,
    input  logic [8:0]   in_func,
    input  logic [1:0]   in_class,
    input  logic         in_drop,

    // link credit returns (west)
    output logic         arrival_valid,
    output logic         arrival_nonposted,
    output logic [4:0]   arrival_data,
    output logic         delivery_valid,
    output logic         delivery_nonposted,
    output logic [4:0]   delivery_data,

    // completion space returns (west)
    output logic         cpl_free_valid,
    output logic [4:0]   cpl_free_rows,

    // limits and profile selection (west)
    input  logic [63:0]  cfg_min_posted,
    input  logic [63:0]  cfg_min_nonposted,
    input  logic [63:0]  cfg_ceiling_posted,
    input  logic [63:0]  cfg_ceiling_nonposted,
    input  logic [7:0]   cfg_pool_posted,
    input  logic [7:0]   cfg_pool_nonposted,
    input  logic         profile_valid,
    input  logic [8:0]   profile_func,
    input  logic [2:0]   profile_index,
    output logic         profile_done,

    // status (west)
    output logic         init_done,
    output logic         empty,
    output logic [17:0]  min_sum,

    // pause (east)
    input  logic         pause_valid,
    input  logic [8:0]   pause_func,
    input  logic [1:0]   pause_class,
    input  logic         pause_set,

    // TLP stream to the merge (east)
    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_sop,
    output logic         out_eop,
    output logic [255:0] out_data,
    output logic [7:0]   out_dwen,
    output logic [8:0]   out_func
);

endmodule
