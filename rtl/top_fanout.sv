// ---------------------------------------------------------------------
// top_fanout.sv
// Stream and pause fan-out to the four banks
// ---------------------------------------------------------------------

module top_fanout
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // stream from the ingress
    input  logic         tlp_valid,
    input  logic         tlp_sop,
    input  logic         tlp_eop,
    input  logic [255:0] tlp_data,
    input  logic [7:0]   tlp_dwen,
    input  logic [10:0]  tlp_func,
    input  logic [1:0]   tlp_class,
    input  logic         tlp_drop,

    // stream to the banks
    output logic [3:0]   in_valid,
    output logic         in_sop,
    output logic         in_eop,
    output logic [255:0] in_data,
    output logic [7:0]   in_dwen,
    output logic [8:0]   in_func,
    output logic [1:0]   in_class,
    output logic         in_drop,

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
    // Stream
    // -----------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_valid <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                in_valid[b] <= tlp_valid && (tlp_func[10:9] == 2'(b));
            end
        end
    end

    // beat broadcast
    always_ff @(posedge core_clk) begin
        in_sop   <= tlp_sop;
        in_eop   <= tlp_eop;
        in_data  <= tlp_data;
        in_dwen  <= tlp_dwen;
        in_func  <= tlp_func[8:0];
        in_class <= tlp_class;
        in_drop  <= tlp_drop;
    end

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
