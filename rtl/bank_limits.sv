// ---------------------------------------------------------------------
// bank_limits.sv
// Bank copy of the limit profiles and pools
// ---------------------------------------------------------------------

module bank_limits (
    input  logic        clk,
    input  logic        scan_en,

    // byte writes from top_regs
    input  logic        limit_valid,
    input  logic [5:0]  limit_addr,
    input  logic [7:0]  limit_data,

    // copy
    output logic [63:0] min_posted,
    output logic [63:0] min_nonposted,
    output logic [63:0] ceiling_posted,
    output logic [63:0] ceiling_nonposted,
    output logic [7:0]  pool_posted,
    output logic [7:0]  pool_nonposted
);

    localparam int LIMIT_BYTES = 34;

    // -----------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------

    logic       write_valid;
    logic [5:0] write_addr;
    logic [7:0] write_data;

    // No reset on the strobe: top_regs holds it low through every core
    // reset and writes from the first cycle after, so no write is lost to
    // the bank's own reset register.
    always_ff @(posedge clk) begin
        write_valid <= limit_valid;
        write_addr  <= limit_addr;
        write_data  <= limit_data;
    end

    // -----------------------------------------------------------------
    // Copy
    // -----------------------------------------------------------------

    // No reset: top_regs writes every byte after each core reset, long
    // before the initialization pass ends. Addresses 34 to 63 hold nothing.
    logic [LIMIT_BYTES-1:0][7:0] limit_byte;

    for (genvar k = 0; k < LIMIT_BYTES; k++) begin : g_byte
        logic       byte_clk;
        logic [7:0] value;

        rxcm_clock_gate u_byte_gate (
            .clk         (clk),
            .enable      (write_valid && (write_addr == 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
            value <= write_data;
        end

        assign limit_byte[k] = value;
    end

    // byte map: 0 to 7 minimum posted, 8 to 15 minimum non-posted, 16 to
    // 23 ceiling posted, 24 to 31 ceiling non-posted, 32 and 33 the pools
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            min_posted[8 * p +: 8]        = limit_byte[p];
            min_nonposted[8 * p +: 8]     = limit_byte[8 + p];
            ceiling_posted[8 * p +: 8]    = limit_byte[16 + p];
            ceiling_nonposted[8 * p +: 8] = limit_byte[24 + p];
        end
        pool_posted    = limit_byte[32];
        pool_nonposted = limit_byte[33];
    end

endmodule
