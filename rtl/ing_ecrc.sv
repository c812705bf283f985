// ---------------------------------------------------------------------
// ing_ecrc.sv
// Two-stage PCIe ECRC check over 256-bit beats
// ---------------------------------------------------------------------

module ing_ecrc (
    input  logic         clk,
    input  logic         rst_n,

    // beat at the input register
    input  logic         beat_valid,
    input  logic         beat_sop,
    input  logic [255:0] beat_data,
    input  logic [7:0]   beat_dwen,
    input  logic [31:0]  beat_digest,

    // verdict, aligned with the beat two stages later
    output logic         check_fail
);

    // -----------------------------------------------------------------
    // CRC matrices
    // -----------------------------------------------------------------

    // Bit j of the remainder is the coefficient of x^j. Bit 31 leaves
    // first, and the data bits enter in the order of the TLP's bytes,
    // bit 0 of each byte first.
    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    function automatic logic [31:0] advance(logic [31:0] remainder, int bits);
        for (int i = 0; i < bits; i++) begin
            remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
        end
        return remainder;
    endfunction

    // inverse of advance, which exists because the polynomial has x^0
    function automatic logic [31:0] retreat(logic [31:0] remainder, int bits);
        logic top;
        for (int i = 0; i < bits; i++) begin
            top       = remainder[0];
            remainder = remainder ^ (top ? POLYNOMIAL : 32'd0);
            remainder = {top, remainder[31:1]};
        end
        return remainder;
    endfunction

    // Rows of the matrix that advances (bits > 0) or retreats (bits < 0)
    // a remainder by a number of zero bits.
    function automatic logic [31:0][31:0] shift_rows(int bits);
        logic [31:0][31:0] rows;
        logic [31:0]       column;
        for (int k = 0; k < 32; k++) begin
            column = (bits >= 0) ? advance(32'd1 << k, bits) : retreat(32'd1 << k, -bits);
            for (int j = 0; j < 32; j++) begin
                rows[j][k] = column[j];
            end
        end
        return rows;
    endfunction

    // Column of ll_data bit 32n + 8i + b, which is bit b of byte 3 - i of
    // dword n. With all eight dwords sent, it is followed by the rest of
    // its byte, the later bytes of its dword and the later dwords.
    function automatic logic [255:0][31:0] data_columns();
        logic [255:0][31:0] columns;
        for (int n = 0; n < 8; n++) begin
            for (int q = 0; q < 32; q++) begin
                columns[32 * n + q] = advance(POLYNOMIAL, 32 * (7 - n) + 8 * (q / 8) + 7 - q % 8);
            end
        end
        return columns;
    endfunction

    localparam logic [255:0][31:0] COLUMNS      = data_columns();
    localparam logic [31:0][31:0]  BEAT_ROWS    = shift_rows(256);
    localparam logic [31:0][31:0]  SHORT_ROWS   = shift_rows(-160);
    localparam logic [31:0][31:0]  LONG_ROWS    = shift_rows(-128);
    localparam logic [31:0]        SHORT_START  = advance(32'hFFFF_FFFF, 96);
    localparam logic [31:0]        LONG_START   = advance(32'hFFFF_FFFF, 128);
    localparam logic [31:0][31:0]  DWORD1_ROWS  = shift_rows(32);
    localparam logic [31:0][31:0]  DWORD2_ROWS  = shift_rows(64);
    localparam logic [31:0][31:0]  DWORD3_ROWS  = shift_rows(96);
    localparam logic [31:0][31:0]  DWORD4_ROWS  = shift_rows(128);

    // -----------------------------------------------------------------
    // Stage 1: data term
    // -----------------------------------------------------------------

    // Each slice sums the columns of its own 32 data bits. A flat sum drew
    // all 256 bits to one height of the ingress column, where the stream
    // copies must spread along it, so the slices stay separate modules
    // and can be placed beside their bits, with only partial terms
    // travelling between them.
    localparam int SLICES = 8;

    logic [255:0]            data;
    logic [SLICES-1:0][31:0] partial;
    logic [SLICES-1:0][31:0] enabled;
    logic [31:0]             data_term;

    // Type[0] and EP enter the CRC as 1
    always_comb begin
        data     = beat_data;
        data[24] = beat_data[24] || beat_sop;
        data[14] = beat_data[14] || beat_sop;
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        ing_ecrc_slice #(
            .COLUMNS (COLUMNS[32 * s +: 32])
        ) u_slice (
            .data    (data[32 * s +: 32]),
            .term    (partial[s])
        );

        assign enabled[s] = partial[s] & {32{beat_dwen[s]}};
    end

    // neighbours first, so that each sum stays between its slices
    assign data_term = ((enabled[0] ^ enabled[1]) ^ (enabled[2] ^ enabled[3]))
                     ^ ((enabled[4] ^ enabled[5]) ^ (enabled[6] ^ enabled[7]));

    // -----------------------------------------------------------------
    // Stage 1: expected remainder
    // -----------------------------------------------------------------

    // A disabled dword counts as a zero dword, so a last beat with n
    // dwords leaves the remainder advanced by 8 - n dwords too far. The
    // expected remainder is advanced by as much instead, to keep the
    // correction off the remainder loop: 0 to 3 dwords here and 4 more in
    // stage 2.
    logic [31:0] expected;
    logic [7:0]  top_dword;
    logic [3:0]  shift_low;
    logic        shift_high;
    logic [31:0] expected_low;

    // digest bytes back to remainder bits, complemented
    for (genvar i = 0; i < 32; i++) begin : g_expected
        assign expected[i] = !beat_digest[8 * (i / 8) + 7 - i % 8];
    end

    // highest enabled dword
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            top_dword[k] = beat_dwen[k] && (k == 7 || !beat_dwen[(k + 1) % 8]);
        end
    end

    assign shift_low[0] = beat_sop || top_dword[3] || top_dword[7];
    assign shift_low[1] = !beat_sop && (top_dword[2] || top_dword[6]);
    assign shift_low[2] = !beat_sop && (top_dword[1] || top_dword[5]);
    assign shift_low[3] = !beat_sop && (top_dword[0] || top_dword[4]);
    assign shift_high   = !beat_sop && (|top_dword[3:0]);

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            expected_low[j] = (shift_low[0] && expected[j])
                            ^ (shift_low[1] && ^(expected & DWORD1_ROWS[j]))
                            ^ (shift_low[2] && ^(expected & DWORD2_ROWS[j]))
                            ^ (shift_low[3] && ^(expected & DWORD3_ROWS[j]));
        end
    end

    logic        term_valid;
    logic        term_sop;
    logic        term_long;
    logic [31:0] term;
    logic [31:0] term_expected;
    logic        term_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        term_sop      <= beat_sop;
        term_long     <= beat_dwen[3];
        term          <= data_term;
        term_expected <= expected_low;
        term_high     <= shift_high;
    end

    // TD of the TLP in stage 1
    logic term_td;

    always_ff @(posedge clk) begin
        if (beat_valid && beat_sop) begin
            term_td <= beat_data[15];
        end
    end

    // -----------------------------------------------------------------
    // Stage 2: remainder
    // -----------------------------------------------------------------

    // A header beat starts from the remainder after its 3 or 4 dwords
    // (the start value advanced by them) and takes its term back by the
    // 5 or 4 disabled dwords, so that the payload follows the header
    // directly.
    logic [31:0] remainder;
    logic [31:0] beat_term;
    logic [31:0] short_term;
    logic [31:0] long_term;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            beat_term[j]  = ^(remainder & BEAT_ROWS[j]);
            short_term[j] = ^(term & SHORT_ROWS[j]);
            long_term[j]  = ^(term & LONG_ROWS[j]);
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid) begin
            if (!term_sop) begin
                remainder <= beat_term ^ term;
            end else if (term_long) begin
                remainder <= LONG_START ^ long_term;
            end else begin
                remainder <= SHORT_START ^ short_term;
            end
        end
    end

    logic [31:0] remainder_expected;
    logic        remainder_td;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 32; j++) begin
            remainder_expected[j] <= term_high ? ^(term_expected & DWORD4_ROWS[j]) : term_expected[j];
        end
        remainder_td <= term_td;
    end

    // -----------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        check_fail <= remainder_td && (remainder != remainder_expected);
    end

endmodule
