// ---------------------------------------------------------------------
// ing_stream.sv
// Stream alignment, drop decisions and output register
// ---------------------------------------------------------------------

module ing_stream
    import rxcm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // checked beat
    input  logic         beat_valid,
    input  logic         beat_sop,
    input  logic         beat_eop,
    input  logic         beat_format,
    input  logic [255:0] beat_data,
    input  logic [7:0]   beat_dwen,
    input  logic [1:0]   beat_class,
    input  logic [10:0]  beat_func,
    input  logic         beat_credit,
    input  logic         beat_nonposted,
    input  logic [4:0]   beat_credit_data,

    // verdicts for the beat in the decision stage
    input  logic         check_fail,
    input  logic         lookup_done,
    input  logic         lookup_hit,
    input  logic [10:0]  lookup_func,
    input  logic         header_error,

    // stream to the fan-out
    output logic         tlp_valid,
    output logic         tlp_sop,
    output logic         tlp_eop,
    output logic [255:0] tlp_data,
    output logic [7:0]   tlp_dwen,
    output logic [10:0]  tlp_func,
    output logic [1:0]   tlp_class,
    output logic         tlp_drop,

    // errors and credit of dropped TLPs
    output logic         error_ecrc,
    output logic         error_format,
    output logic         error_unexpected,
    output logic         drop_valid,
    output logic         drop_nonposted,
    output logic [4:0]   drop_data
);

    // -----------------------------------------------------------------
    // Alignment stages
    // -----------------------------------------------------------------

    typedef struct packed {
        logic         sop;
        logic         eop;
        logic         format;
        logic [255:0] data;
        logic [7:0]   dwen;
        logic [1:0]   class_code;
        logic [10:0]  func;
        logic         credit;
        logic         nonposted;
        logic [4:0]   credit_data;
    } beat_t;

    beat_t align_beat;
    beat_t middle;
    beat_t decide;
    logic  middle_valid;
    logic  decide_valid;

    assign align_beat = '{
        sop:         beat_sop,
        eop:         beat_eop,
        format:      beat_format,
        data:        beat_data,
        dwen:        beat_dwen,
        class_code:  beat_class,
        func:        beat_func,
        credit:      beat_credit,
        nonposted:   beat_nonposted,
        credit_data: beat_credit_data
    };

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            middle_valid <= beat_valid;
            decide_valid <= middle_valid;
        end
    end

    always_ff @(posedge clk) begin
        middle <= align_beat;
        decide <= middle;
    end

    // -----------------------------------------------------------------
    // Decision
    // -----------------------------------------------------------------

    logic completion;
    logic unexpected;
    logic discarding;
    logic forward;
    logic drop_format;
    logic drop_ecrc;

    assign completion  = (decide.class_code == CLASS_COMPLETION);
    assign unexpected  = decide_valid && decide.sop && completion && !lookup_hit;
    assign forward     = decide_valid && !unexpected && !(discarding && !decide.sop);
    assign drop_format = forward && decide.eop && decide.format;
    assign drop_ecrc   = forward && decide.eop && !decide.format && check_fail;

    // State is random until the first reset, so checks wait for it.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // every completion header meets its own lookup here
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen && decide_valid && decide.sop && completion) begin
            assert (lookup_done);
        end
    end

    // rest of an unexpected completion
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discarding <= 1'b0;
        end else if (decide_valid) begin
            if (decide.eop) begin
                discarding <= 1'b0;
            end else if (decide.sop) begin
                discarding <= unexpected;
            end
        end
    end

    // function of a completion, held for its payload beats
    logic [10:0] completion_func;
    logic [10:0] func;

    always_ff @(posedge clk) begin
        if (decide_valid && decide.sop) begin
            completion_func <= lookup_func;
        end
    end

    always_comb begin
        if (!completion) begin
            func = decide.func;
        end else if (decide.sop) begin
            func = lookup_func;
        end else begin
            func = completion_func;
        end
    end

    // -----------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tlp_valid <= 1'b0;
            tlp_sop   <= 1'b0;
            tlp_eop   <= 1'b0;
            tlp_drop  <= 1'b0;
            tlp_func  <= 11'd0;
            tlp_class <= 2'd0;
        end else begin
            tlp_valid <= forward;
            tlp_sop   <= decide.sop;
            tlp_eop   <= decide.eop;
            tlp_drop  <= drop_format || drop_ecrc;
            tlp_func  <= func;
            tlp_class <= decide.class_code;
        end
    end

    always_ff @(posedge clk) begin
        tlp_data <= decide.data;
        tlp_dwen <= decide.dwen;
    end

    // -----------------------------------------------------------------
    // Errors
    // -----------------------------------------------------------------

    // Header errors from the parser and early ends found here can meet in
    // one cycle, so the format pulses pass through a small backlog.
    logic [2:0] format_backlog;
    logic [2:0] format_count;

    assign format_count = format_backlog + 3'(header_error) + 3'(drop_format);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            format_backlog   <= 3'd0;
            error_format     <= 1'b0;
            error_ecrc       <= 1'b0;
            error_unexpected <= 1'b0;
            drop_valid       <= 1'b0;
        end else begin
            format_backlog   <= (format_count == 3'd0) ? 3'd0 : format_count - 3'd1;
            error_format     <= (format_count != 3'd0);
            error_ecrc       <= drop_ecrc;
            error_unexpected <= unexpected;
            drop_valid       <= (drop_format || drop_ecrc) && decide.credit;
        end
    end

    always_ff @(posedge clk) begin
        drop_nonposted <= decide.nonposted;
        drop_data      <= decide.credit_data;
    end

endmodule
