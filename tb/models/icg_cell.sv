// ---------------------------------------------------------------------
// icg_cell.sv
// Behavioural clock gate cell for lint
// ---------------------------------------------------------------------

// The kit ships no Verilog for its cells, so lint reads this model of the
// Liberty function: the enable is latched while the clock is low.
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latch;

endmodule
