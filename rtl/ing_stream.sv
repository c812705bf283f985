// ---------------------------------------------------------------------
// ing_stream.sv
// Stream alignment, drop decisions and bank copies
// ---------------------------------------------------------------------

module ing_stream
    import rxcm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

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

    // stream copies, bank b in slice b
    output logic [3:0]   bank_in_valid,
    output logic [3:0]   bank_in_sop,
    output logic [3:0]   bank_in_eop,
    output logic [1023:0] bank_in_data,
    output logic [31:0]  bank_in_dwen,
    output logic [35:0]  bank_in_func,
    output logic [7:0]   bank_in_class,
    output logic [3:0]   bank_in_drop,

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
    // Bank copies
    // -----------------------------------------------------------------

    logic drop;

    assign drop = drop_format || drop_ecrc;

    for (genvar b = 0; b < 4; b++) begin : g_copy
        logic         for_bank;
        logic         load;
        logic         copy_clk;
        logic         valid;
        logic         sop;
        logic         eop;
        logic         drop_copy;
        logic [8:0]   func_copy;
        logic [1:0]   class_copy;
        logic [255:0] data;
        logic [7:0]   dwen;

        assign for_bank = (func[10:9] == 2'(b));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else begin
                valid <= forward && for_bank;
            end
        end

        // The bank samples its stream only while in_valid is high, so a
        // copy loads only on beats of its own bank. The enable leaves out
        // the forward decision to keep the tag table's hit compare off the
        // gate, and the gate opens in reset for the fields that have one.
        assign load = (decide_valid && for_bank) || !rst_n;

        rxcm_clock_gate u_copy_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            if (!rst_n) begin
                sop        <= 1'b0;
                eop        <= 1'b0;
                drop_copy  <= 1'b0;
                func_copy  <= 9'd0;
                class_copy <= 2'd0;
            end else begin
                sop        <= decide.sop;
                eop        <= decide.eop;
                drop_copy  <= drop;
                func_copy  <= func[8:0];
                class_copy <= decide.class_code;
            end
        end

        always_ff @(posedge copy_clk) begin
            data <= decide.data;
            dwen <= decide.dwen;
        end

        assign bank_in_valid[b]             = valid;
        assign bank_in_sop[b]               = sop;
        assign bank_in_eop[b]               = eop;
        assign bank_in_drop[b]              = drop_copy;
        assign bank_in_func[9 * b +: 9]     = func_copy;
        assign bank_in_class[2 * b +: 2]    = class_copy;
        assign bank_in_data[256 * b +: 256] = data;
        assign bank_in_dwen[8 * b +: 8]     = dwen;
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
            drop_valid       <= drop && decide.credit;
        end
    end

    always_ff @(posedge clk) begin
        drop_nonposted <= decide.nonposted;
        drop_data      <= decide.credit_data;
    end

endmodule
