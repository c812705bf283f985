// ---------------------------------------------------------------------
// top_capacity.sv
// Per-bank capacity rule check, one bank at a time
// ---------------------------------------------------------------------

module top_capacity
    import rxcm_pkg::*;
(
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            restart,

    // per-bank sizes
    input  logic [3:0][17:0] min_sum,
    input  logic [3:0][7:0]  pool_posted,
    input  logic [3:0][7:0]  pool_nonposted,
    input  logic [3:0][7:0]  cpl_headers,
    input  logic [3:0][7:0]  cpl_rows,

    // window
    input  logic [7:0]      window_ph,
    input  logic [11:0]     window_pd,
    input  logic [7:0]      window_nph,
    input  logic [11:0]     window_npd,

    output logic            checked,
    output logic            holds
);

    // The banks' min_sum is valid 16 cycles after its inputs change. Three
    // more cover the limit register, the channel register and the local
    // register below, and two are margin.
    localparam logic [4:0] SETTLE_CYCLES = 5'd21;

    localparam logic [19:0] ENTRY_LIMIT = 20'(HDR_ENTRIES);
    localparam logic [22:0] ROW_LIMIT   = 23'(PAYLOAD_ROWS);

    logic [4:0] settle;
    logic       settled;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            settle <= SETTLE_CYCLES;
        end else if (restart) begin
            settle <= SETTLE_CYCLES;
        end else if (settle != 5'd0) begin
            settle <= settle - 5'd1;
        end
    end

    assign settled = (settle == 5'd0) && !restart;

    // -----------------------------------------------------------------
    // Window reservation
    // -----------------------------------------------------------------

    logic [8:0]  window_headers;
    logic [11:0] window_half;
    logic [12:0] window_rows;

    always_ff @(posedge core_clk) begin
        window_headers <= 9'(window_ph) + 9'(window_nph);
        window_half    <= 12'((13'(window_pd) + 13'(window_ph) + 13'd1) >> 1);
        window_rows    <= 13'((window_half < window_pd) ? window_half : window_pd) + 13'(window_npd);
    end

    // -----------------------------------------------------------------
    // Bank sweep
    // -----------------------------------------------------------------

    logic [1:0]  sweep_bank;
    logic [1:0]  operand_bank;
    logic        operand_valid;
    logic [17:0] operand_min_sum;
    logic [7:0]  operand_pool_posted;
    logic [7:0]  operand_pool_nonposted;
    logic [7:0]  operand_cpl_headers;
    logic [7:0]  operand_cpl_rows;
    logic [1:0]  charged_bank;
    logic [1:0]  total_bank;
    logic        charged_valid;
    logic        total_valid;
    logic [18:0] charged;
    logic [7:0]  charged_cpl_headers;
    logic [7:0]  charged_cpl_rows;
    logic [19:0] total_entries;
    logic [22:0] total_rows;
    logic [3:0]  bank_checked;
    logic [3:0]  bank_holds;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sweep_bank    <= 2'd0;
            operand_valid <= 1'b0;
            charged_valid <= 1'b0;
            total_valid   <= 1'b0;
            bank_checked  <= '0;
        end else begin
            sweep_bank    <= sweep_bank + 2'd1;
            operand_valid <= settled;
            charged_valid <= operand_valid && settled;
            total_valid   <= charged_valid && settled;

            if (!settled) begin
                bank_checked <= '0;
            end else if (total_valid) begin
                bank_checked[total_bank] <= 1'b1;
            end
        end
    end

    // Every bank's min_sum comes from its own stripe. It is registered
    // again beside the select, so that the long wires end on flops and
    // not on the 4:1 multiplexer.
    logic [3:0][17:0] local_min_sum;

    always_ff @(posedge core_clk) begin
        local_min_sum <= min_sum;
    end

    // bank select
    always_ff @(posedge core_clk) begin
        operand_bank           <= sweep_bank;
        operand_min_sum        <= local_min_sum[sweep_bank];
        operand_pool_posted    <= pool_posted[sweep_bank];
        operand_pool_nonposted <= pool_nonposted[sweep_bank];
        operand_cpl_headers    <= cpl_headers[sweep_bank];
        operand_cpl_rows       <= cpl_rows[sweep_bank];
    end

    // minimums and pools
    always_ff @(posedge core_clk) begin
        charged_bank        <= operand_bank;
        charged             <= 19'(operand_min_sum) + 19'(operand_pool_posted) + 19'(operand_pool_nonposted);
        charged_cpl_headers <= operand_cpl_headers;
        charged_cpl_rows    <= operand_cpl_rows;
    end

    // entries and rows
    always_ff @(posedge core_clk) begin
        total_bank    <= charged_bank;
        total_entries <= 20'(charged) + 20'(window_headers) + 20'(charged_cpl_headers);
        total_rows    <= {1'b0, charged, 3'b000} + 23'(window_rows) + 23'(charged_cpl_rows);
    end

    always_ff @(posedge core_clk) begin
        if (total_valid) begin
            bank_holds[total_bank] <= (total_entries <= ENTRY_LIMIT) && (total_rows <= ROW_LIMIT);
        end
    end

    assign checked = &bank_checked;
    assign holds   = checked && (&bank_holds);

endmodule
