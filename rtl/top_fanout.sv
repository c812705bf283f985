// ---------------------------------------------------------------------
// top_fanout.sv
// Pause fan-out to the four banks
// ---------------------------------------------------------------------

module top_fanout
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // pause from the application port
    input  logic         ready_copy,
    input  logic         app_pause_valid,
    input  logic [10:0]  app_pause_func,
    input  logic [1:0]   app_pause_class,
    input  logic         app_pause_set,

    // pause to the banks
    output logic [3:0]   pause_valid,
    output logic [8:0]   pause_func,
    output logic [1:0]   pause_class,
    output logic         pause_set
);

    // -----------------------------------------------------------------
    // Pause
    // -----------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            pause_valid <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                pause_valid[b] <= app_pause_valid && ready_copy && (app_pause_func[10:9] == 2'(b));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        pause_func  <= app_pause_func[8:0];
        pause_class <= app_pause_class;
        pause_set   <= app_pause_set;
    end

endmodule
