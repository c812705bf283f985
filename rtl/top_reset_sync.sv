// ---------------------------------------------------------------------
// top_reset_sync.sv
// Reset release synchronizer with test mode bypass
// ---------------------------------------------------------------------

module top_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic released;

    rxcm_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (1'b1),
        .sync_out (released)
    );

    // scan test drives the reset straight from the pin
    assign rst_sync_n = test_mode ? rst_n : released;

endmodule
