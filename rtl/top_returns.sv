// ---------------------------------------------------------------------
// top_returns.sv
// West channel stage for the bank returns
// ---------------------------------------------------------------------

module top_returns (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // from the banks, bank b in bits of index b
    input  logic [3:0]  arrival_valid,
    input  logic [3:0]  arrival_nonposted,
    input  logic [19:0] arrival_data,
    input  logic [3:0]  delivery_valid,
    input  logic [3:0]  delivery_nonposted,
    input  logic [19:0] delivery_data,
    input  logic [3:0]  cpl_free_valid,
    input  logic [19:0] cpl_free_rows,
    input  logic [3:0]  init_done,
    input  logic        ingress_init_done,

    // to the ingress
    output logic [3:0]  bank_arrival_valid,
    output logic [3:0]  bank_arrival_nonposted,
    output logic [19:0] bank_arrival_data,
    output logic [3:0]  bank_delivery_valid,
    output logic [3:0]  bank_delivery_nonposted,
    output logic [19:0] bank_delivery_data,
    output logic [3:0]  bank_cpl_free_valid,
    output logic [19:0] bank_cpl_free_rows,
    output logic        banks_ready,

    // local copy of cr_ready
    output logic        ready_copy
);

    // pulses
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            bank_arrival_valid  <= '0;
            bank_delivery_valid <= '0;
            bank_cpl_free_valid <= '0;
            banks_ready         <= 1'b0;
        end else begin
            bank_arrival_valid  <= arrival_valid;
            bank_delivery_valid <= delivery_valid;
            bank_cpl_free_valid <= cpl_free_valid;
            banks_ready         <= &init_done;
        end
    end

    // The top reads this copy, never the cr_ready pin, which leaves the
    // ingress on its west edge. It is formed from the same two inputs as
    // in ing_credit, so it rises in the same cycle as cr_ready.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            ready_copy <= 1'b0;
        end else begin
            ready_copy <= banks_ready && ingress_init_done;
        end
    end

    // qualifiers
    always_ff @(posedge core_clk) begin
        bank_arrival_nonposted  <= arrival_nonposted;
        bank_arrival_data       <= arrival_data;
        bank_delivery_nonposted <= delivery_nonposted;
        bank_delivery_data      <= delivery_data;
        bank_cpl_free_rows      <= cpl_free_rows;
    end

endmodule
