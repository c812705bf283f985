// ---------------------------------------------------------------------
// top_merge.sv
// Bank output merge onto the application port
// ---------------------------------------------------------------------

module top_merge
    import rxcm_pkg::*;
(
    input  logic                core_clk,
    input  logic                core_rst_n,
    input  logic                scan_en,

    // bank outputs, bank b at index b
    input  logic [3:0]          out_valid,
    output logic [3:0]          out_ready,
    input  logic [3:0]          out_sop,
    input  logic [3:0]          out_eop,
    input  logic [3:0][255:0]   out_data,
    input  logic [3:0][7:0]     out_dwen,
    input  logic [3:0][8:0]     out_func,

    // application port
    output logic                app_valid,
    input  logic                app_ready,
    output logic                app_sop,
    output logic                app_eop,
    output logic [255:0]        app_data,
    output logic [7:0]          app_dwen,
    output logic [10:0]         app_func,

    // status
    output logic                busy
);

    // -----------------------------------------------------------------
    // Pair stages (banks 0 and 1, banks 2 and 3)
    // -----------------------------------------------------------------

    logic [1:0]         pair_valid;
    logic [1:0]         pair_sop;
    logic [1:0]         pair_eop;
    logic [1:0][255:0]  pair_data;
    logic [1:0][7:0]    pair_dwen;
    logic [1:0][9:0]    pair_func;
    logic [1:0]         pair_owner;
    logic [1:0]         pair_accept;
    logic [1:0]         pair_take;
    logic [1:0]         pair_drain;

    logic               final_owner;
    logic               skid_valid;

    for (genvar j = 0; j < 2; j++) begin : g_pair
        logic [1:0]   source_valid;
        logic [1:0]   source_eop;
        logic [1:0]   source;
        logic         pair_clk;
        logic         beat_sop;
        logic         beat_eop;
        logic [255:0] beat_data;
        logic [7:0]   beat_dwen;
        logic [9:0]   beat_func;

        assign source_valid = out_valid[2*j+1 : 2*j];
        assign source_eop   = out_eop[2*j+1 : 2*j];
        assign source       = {1'b0, pair_owner[j]} + 2'(2 * j);

        // ready comes from registers only
        assign pair_drain[j]  = pair_valid[j] && (final_owner == 1'(j)) && !skid_valid;
        assign pair_accept[j] = !pair_valid[j] || pair_drain[j];
        assign pair_take[j]   = pair_accept[j] && source_valid[pair_owner[j]];

        assign out_ready[2*j]   = pair_accept[j] && !pair_owner[j];
        assign out_ready[2*j+1] = pair_accept[j] && pair_owner[j];

        top_merge_arbiter u_arbiter (
            .clk     (core_clk),
            .rst_n   (core_rst_n),
            .valid   (source_valid),
            .eop     (source_eop),
            .advance (pair_take[j]),
            .owner   (pair_owner[j])
        );

        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                pair_valid[j] <= 1'b0;
            end else if (pair_accept[j]) begin
                pair_valid[j] <= pair_take[j];
            end
        end

        // beat registers load through the gate, without a hold mux
        rxcm_clock_gate u_pair_gate (
            .clk         (core_clk),
            .enable      (pair_take[j]),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            beat_sop  <= out_sop[source];
            beat_eop  <= out_eop[source];
            beat_data <= out_data[source];
            beat_dwen <= out_dwen[source];
            beat_func <= {pair_owner[j], out_func[source]};
        end

        assign pair_sop[j]  = beat_sop;
        assign pair_eop[j]  = beat_eop;
        assign pair_data[j] = beat_data;
        assign pair_dwen[j] = beat_dwen;
        assign pair_func[j] = beat_func;
    end

    // -----------------------------------------------------------------
    // Final merge
    // -----------------------------------------------------------------

    logic         final_take;
    logic         final_sop;
    logic         final_eop;
    logic [255:0] final_data;
    logic [7:0]   final_dwen;
    logic [10:0]  final_func;

    assign final_take = pair_drain[final_owner];
    assign final_sop  = pair_sop[final_owner];
    assign final_eop  = pair_eop[final_owner];
    assign final_data = pair_data[final_owner];
    assign final_dwen = pair_dwen[final_owner];
    assign final_func = {final_owner, pair_func[final_owner]};

    top_merge_arbiter u_final_arbiter (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .valid   (pair_valid),
        .eop     (pair_eop),
        .advance (final_take),
        .owner   (final_owner)
    );

    // -----------------------------------------------------------------
    // Output register and skid buffer
    // -----------------------------------------------------------------

    logic         output_load;
    logic         output_beat;
    logic         output_clk;
    logic         skid_load;
    logic         skid_clk;
    logic         skid_sop;
    logic         skid_eop;
    logic [255:0] skid_data;
    logic [7:0]   skid_dwen;
    logic [10:0]  skid_func;

    // app_ready reaches only the control flops and the output clock gate,
    // never the 278 beat flops, to keep its 445 ps input budget. The skid
    // entry loads under every beat taken while the output register is
    // full, whether or not app_ready falls: a beat is taken only with the
    // skid empty, so a load that app_ready makes unnecessary leaves
    // skid_valid low and its data unread. With app_ready in the skid
    // gate's enable, that gate missed setup by 29.4 ps in top run 17.
    assign output_load = !app_valid || app_ready;
    assign output_beat = output_load && (skid_valid || final_take);
    assign skid_load   = app_valid && final_take;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            app_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_load) begin
            app_valid  <= skid_valid || final_take;
            skid_valid <= 1'b0;
        end else if (final_take) begin
            skid_valid <= 1'b1;
        end
    end

    // output register
    rxcm_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (output_beat || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!core_rst_n) begin
            app_sop <= 1'b0;
            app_eop <= 1'b0;
        end else begin
            app_sop <= skid_valid ? skid_sop : final_sop;
            app_eop <= skid_valid ? skid_eop : final_eop;
        end
    end

    always_ff @(posedge output_clk) begin
        app_data <= skid_valid ? skid_data : final_data;
        app_dwen <= skid_valid ? skid_dwen : final_dwen;
        app_func <= skid_valid ? skid_func : final_func;
    end

    // skid entry, loaded under every beat taken while app_valid is high
    rxcm_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_sop  <= final_sop;
        skid_eop  <= final_eop;
        skid_data <= final_data;
        skid_dwen <= final_dwen;
        skid_func <= final_func;
    end

    // -----------------------------------------------------------------
    // Occupancy
    // -----------------------------------------------------------------

    // busy runs across the die to top_regs. It is a flop loaded with the
    // next state of the valid bits, so it equals their OR in every cycle
    // without a gate or the skid select fan-out ahead of the long wire.
    logic [1:0] pair_valid_next;
    logic       app_valid_next;
    logic       skid_valid_next;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            pair_valid_next[j] = pair_accept[j] ? pair_take[j] : pair_valid[j];
        end
        app_valid_next  = output_load ? (skid_valid || final_take) : app_valid;
        skid_valid_next = !output_load && (skid_valid || final_take);
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= (|pair_valid_next) || app_valid_next || skid_valid_next;
        end
    end

    // State is random until the first reset, so checks wait for it.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && reset_seen) begin
            assert (busy == ((|pair_valid) || app_valid || skid_valid));
            // the skid load above relies on it
            assert (!(final_take && skid_valid));
        end
    end

endmodule
