// ---------------------------------------------------------------------
// top_config_register.sv
// Clock-gated configuration register, reset to zero
// ---------------------------------------------------------------------

module top_config_register #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    // the reset is synchronous, so the gate opens for it too
    rxcm_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            value <= '0;
        end else begin
            value <= data;
        end
    end

endmodule
