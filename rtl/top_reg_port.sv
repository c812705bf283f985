// ---------------------------------------------------------------------
// top_reg_port.sv
// Register port handshake and launch in reg_clk
// ---------------------------------------------------------------------

module top_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    // crossing to the core
    output logic        request,
    output logic        held_write,
    output logic [9:0]  held_addr,
    output logic [27:0] held_wdata,
    input  logic        core_engaged,
    input  logic        core_acknowledge,
    input  logic [31:0] core_result_data,
    input  logic        core_result_error
);

    localparam logic [1:0] RESET_WAIT_CYCLES = 2'd3;

    logic       engaged_sync;
    logic       acknowledge_sync;
    logic [1:0] reset_wait;
    logic       launch;
    logic       complete;

    rxcm_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b00)
    ) u_core_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in ({core_engaged, core_acknowledge}),
        .sync_out ({engaged_sync, acknowledge_sync})
    );

    // After a register reset the synchronized core levels are stale for
    // two cycles, and the core may still be taking the request that the
    // reset dropped. Hold launches until both are seen idle.
    assign launch   = reg_req && !reg_ack && !request && !engaged_sync && !acknowledge_sync
                      && (reset_wait == 2'd0);
    assign complete = request && acknowledge_sync;

    // -----------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reset_wait <= RESET_WAIT_CYCLES;
            request    <= 1'b0;
            reg_ack    <= 1'b0;
            reg_rdata  <= '0;
            reg_error  <= 1'b0;
        end else begin
            if (reset_wait != 2'd0) begin
                reset_wait <= reset_wait - 2'd1;
            end

            if (launch) begin
                request <= 1'b1;
            end else if (complete) begin
                request <= 1'b0;
            end

            if (complete) begin
                reg_ack   <= 1'b1;
                reg_rdata <= core_result_data;
                reg_error <= core_result_error;
            end else if (!reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------
    // Launch copy
    // -----------------------------------------------------------------

    // No reset: a register reset must not disturb a request that the core
    // is still reading. The copy changes only at the next launch.
    always_ff @(posedge reg_clk) begin
        if (launch) begin
            held_write <= reg_write;
            held_addr  <= reg_addr[11:2];
            held_wdata <= reg_wdata[27:0];
        end
    end

endmodule
