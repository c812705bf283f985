// ---------------------------------------------------------------------
// ing_parse.sv
// Link-layer input register, header decode and format checks
// ---------------------------------------------------------------------

module ing_parse
    import rxcm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ready,

    // link layer
    input  logic         ll_valid,
    input  logic         ll_sop,
    input  logic         ll_eop,
    input  logic [255:0] ll_data,
    input  logic [7:0]   ll_dwen,
    input  logic [31:0]  ll_digest,
    output logic         completion_next,

    // input register
    output logic         in_valid,
    output logic         in_sop,
    output logic [255:0] in_data,
    output logic [7:0]   in_dwen,
    output logic [31:0]  in_digest,
    output logic         header_accept,

    // checked beat
    output logic         beat_valid,
    output logic         beat_sop,
    output logic         beat_eop,
    output logic         beat_format,
    output logic [255:0] beat_data,
    output logic [7:0]   beat_dwen,
    output logic [1:0]   beat_class,
    output logic         beat_credit,
    output logic         beat_nonposted,
    output logic [4:0]   beat_credit_data,

    // header errors and stray beats
    output logic         header_error,
    output logic         drop_valid,
    output logic         drop_nonposted,
    output logic [8:0]   drop_data
);

    // -----------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------

    logic       in_accept;
    logic       in_ready;
    logic       in_closed;
    logic       in_eop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            in_accept <= 1'b0;
            in_ready  <= 1'b0;
        end else begin
            in_valid  <= ll_valid;
            in_accept <= ll_valid && ready;
            in_ready  <= ready;
        end
    end

    assign in_closed = in_valid && !in_ready;

    always_ff @(posedge clk) begin
        in_sop    <= ll_sop;
        in_eop    <= ll_eop;
        in_data   <= ll_data;
        in_dwen   <= ll_dwen;
        in_digest <= ll_digest;
    end

    // The lookup slot is announced from the pins so that rsv_ready is
    // low in the cycle after a completion header. A header that comes
    // while the ports are closed is never looked up.
    assign completion_next = ll_valid && ll_sop && ready && !ll_data[31] && !ll_data[29]
                          && (ll_data[28:24] == TYPE_COMPLETION);

    // -----------------------------------------------------------------
    // Header decode
    // -----------------------------------------------------------------

    logic [2:0] format;
    logic [4:0] kind;
    logic [9:0] length;
    logic       with_data;
    logic       four_dword;

    assign format     = in_data[31:29];
    assign kind       = in_data[28:24];
    assign length     = in_data[9:0];
    assign with_data  = format[1];
    assign four_dword = format[0];

    // accepted kinds
    logic is_memory;
    logic is_config;
    logic is_message;
    logic is_completion;
    logic accepted;

    assign is_memory     = !format[2] && (kind == TYPE_MEMORY);
    assign is_config     = !format[2] && !format[0] && (kind == TYPE_CONFIG0);
    assign is_message    = !format[2] && format[0] && (kind == TYPE_MESSAGE_ID);
    assign is_completion = !format[2] && !format[0] && (kind == TYPE_COMPLETION);
    assign accepted      = is_memory || is_config || is_message || is_completion;

    // size checks
    logic       dwen_good;
    logic       length_good;
    logic [7:0] payload_beats;
    logic       eop_good;
    logic       header_good;
    logic [7:0] last_dwen;

    assign dwen_good = (in_dwen == (four_dword ? 8'h0F : 8'h07));

    always_comb begin
        if (!with_data) begin
            length_good = 1'b1;
        end else if (is_config) begin
            length_good = (length == 10'd1);
        end else begin
            length_good = (length != 10'd0) && (length <= 10'd64);
        end
    end

    // Length 0 stands for 1,024 dwords.
    always_comb begin
        if (!with_data) begin
            payload_beats = 8'd0;
        end else if (length == 10'd0) begin
            payload_beats = 8'd128;
        end else begin
            payload_beats = 8'((11'(length) + 11'd7) >> 3);
        end
    end

    assign eop_good      = (in_eop == (payload_beats == 8'd0));
    assign header_good   = accepted && dwen_good && length_good && eop_good;
    assign last_dwen     = (length[2:0] == 3'd0) ? 8'hFF : 8'((9'd1 << length[2:0]) - 9'd1);

    // class of an accepted header
    logic [1:0] header_class;

    always_comb begin
        if (is_completion) begin
            header_class = CLASS_COMPLETION;
        end else if (is_message || (is_memory && with_data)) begin
            header_class = CLASS_POSTED;
        end else begin
            header_class = CLASS_NONPOSTED;
        end
    end

    // Link credit follows the PCIe class of any header, accepted or not,
    // so that a rejected TLP still returns what the link partner spent.
    logic       credit_posted;
    logic       credit_nonposted;
    logic [8:0] credit_data;

    assign credit_posted    = !format[2]
                           && (((kind[4:1] == 4'b0000) && with_data) || (kind[4:3] == 2'b10));
    assign credit_nonposted = !format[2]
                           && (((kind[4:1] == 4'b0000) && !with_data)
                           ||  (kind == 5'b00010)
                           ||  (kind[4:1] == 4'b0010)
                           ||  (kind == 5'b01100)
                           ||  (kind == 5'b01101)
                           ||  (kind == 5'b01110));

    always_comb begin
        if (!with_data) begin
            credit_data = 9'd0;
        end else if (length == 10'd0) begin
            credit_data = 9'd256;
        end else begin
            credit_data = 9'((11'(length) + 11'd3) >> 2);
        end
    end

    // -----------------------------------------------------------------
    // Beat checks
    // -----------------------------------------------------------------

    logic       open;
    logic       good;
    logic       discard;
    logic [7:0] remaining;
    logic [7:0] expected_last;

    logic header;
    logic payload;
    logic last_payload;
    logic payload_error;
    logic forward_payload;
    logic close_previous;
    logic stray;
    logic header_fail;

    assign header          = in_accept && in_sop;
    assign payload         = in_accept && !in_sop && !discard;
    assign last_payload    = (remaining == 8'd1);
    assign payload_error   = (in_dwen != (last_payload ? expected_last : 8'hFF))
                          || (in_eop != last_payload);
    assign forward_payload = payload && open && good;
    assign stray           = payload && !open;
    assign header_fail     = header && !header_good;
    assign header_accept   = header && header_good;

    // A gap or a new header ends a forwarded TLP early. The beat already
    // in the next stage is marked as its last, with a format drop.
    assign close_previous = open && good && (!in_valid || in_sop);

    // TLP state. Every TLP, accepted or not, ends at ll_eop, at the beat
    // that its Length gives, at a gap or at the next header, and any
    // payload beat after that is a stray.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            good <= 1'b0;
        end else if (header) begin
            open <= !in_eop && (payload_beats != 8'd0);
            good <= header_accept;
        end else if (payload && open) begin
            if (in_eop || last_payload) begin
                open <= 1'b0;
                good <= 1'b0;
            end else if (payload_error) begin
                good <= 1'b0;
            end
        end else if (!in_valid || in_closed) begin
            open <= 1'b0;
            good <= 1'b0;
        end
    end

    // A TLP whose header came while the ports were closed is discarded
    // up to its ll_eop, even after cr_ready rises.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (in_closed || (discard && in_accept && !in_sop)) begin
            discard <= !in_eop;
        end else if (in_ready) begin
            discard <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header) begin
            remaining     <= payload_beats;
            expected_last <= last_dwen;
        end else if (payload && open) begin
            remaining <= remaining - 8'd1;
        end
    end

    // -----------------------------------------------------------------
    // Checked beat register
    // -----------------------------------------------------------------

    logic beat_eop_reg;
    logic beat_format_reg;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= header_accept || forward_payload;
        end
    end

    always_ff @(posedge clk) begin
        beat_sop        <= in_sop;
        beat_eop_reg    <= in_eop || (!in_sop && payload_error);
        beat_format_reg <= !in_sop && payload_error;
        beat_data       <= {in_sop ? 128'd0 : in_data[255:128], in_data[127:0]};
        beat_dwen       <= in_dwen;
    end

    assign beat_eop    = beat_eop_reg || close_previous;
    assign beat_format = beat_format_reg || close_previous;

    // TLP context, held from the header beat
    always_ff @(posedge clk) begin
        if (header_accept) begin
            beat_class       <= header_class;
            beat_credit      <= credit_posted || credit_nonposted;
            beat_nonposted   <= credit_nonposted;
            beat_credit_data <= 5'(credit_data);
        end
    end

    // -----------------------------------------------------------------
    // Header errors
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_error <= 1'b0;
            drop_valid   <= 1'b0;
        end else begin
            header_error <= header_fail || stray;
            drop_valid   <= header_fail && (credit_posted || credit_nonposted);
        end
    end

    always_ff @(posedge clk) begin
        drop_nonposted <= credit_nonposted;
        drop_data      <= credit_data;
    end

endmodule
