// ---------------------------------------------------------------------
// top_merge_arbiter.sv
// Round-robin 2:1 owner switching at TLP boundaries
// ---------------------------------------------------------------------

module top_merge_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] valid,
    input  logic [1:0] eop,
    input  logic       advance,
    output logic       owner
);

    logic mid_packet;
    logic other;

    assign other = !owner;

    // The owner is a register, so the ready returned to a source never
    // depends on that source's valid in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner      <= 1'b0;
            mid_packet <= 1'b0;
        end else begin
            if (advance) begin
                mid_packet <= !eop[owner];
            end

            if (advance && eop[owner] && valid[other]) begin
                owner <= other;
            end else if (!advance && !mid_packet && !valid[owner] && valid[other]) begin
                owner <= other;
            end
        end
    end

endmodule
