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

    // Rows of the matrix that advances a remainder by a number of zero bits
    function automatic logic [31:0][31:0] shift_rows(int bits);
        logic [31:0][31:0] rows;
        logic [31:0]       column;
        for (int k = 0; k < 32; k++) begin
            column = advance(32'd1 << k, bits);
            for (int j = 0; j < 32; j++) begin
                rows[j][k] = column[j];
            end
        end
        return rows;
    endfunction

    // Column of ll_data bit 32n + 8i + b, which is bit b of byte 3 - i of
    // dword n. It is followed by the rest of its byte, the later bytes of
    // its dword and the later dwords of the beat.
    function automatic logic [255:0][31:0] data_columns();
        logic [255:0][31:0] columns;
        for (int n = 0; n < 8; n++) begin
            for (int q = 0; q < 32; q++) begin
                columns[32 * n + q] = advance(POLYNOMIAL, 32 * (7 - n) + 8 * (q / 8) + 7 - q % 8);
            end
        end
        return columns;
    endfunction

    // Remainder left by any message followed by its own digest
    localparam logic [31:0] RESIDUE = 32'hC704_DD7B;

    // Expected remainder of a last beat with n dwords and the digest in
    // dword n, which is followed by 7 - n zero dwords
    function automatic logic [7:0][31:0] padded_residues();
        logic [7:0][31:0] residues;
        residues[0] = 32'd0;
        for (int n = 1; n < 8; n++) begin
            residues[n] = advance(RESIDUE, 32 * (7 - n));
        end
        return residues;
    endfunction

    localparam logic [255:0][31:0] COLUMNS     = data_columns();
    localparam logic [31:0][31:0]  BEAT_ROWS   = shift_rows(256);
    localparam logic [31:0]        SHORT_START = advance(32'hFFFF_FFFF, 96);
    localparam logic [31:0]        LONG_START  = advance(32'hFFFF_FFFF, 128);
    localparam logic [7:0][31:0]   RESIDUES    = padded_residues();

    // -----------------------------------------------------------------
    // Stage 1: dword placement
    // -----------------------------------------------------------------

    // A header beat places its header in the last dwords (4 to 7, or 5 to
    // 7), so that its term is that of the header alone. A short payload
    // beat places the digest in the dword after its last one, so that the
    // CRC covers the TLP and its digest. Everything else enters as zero.
    logic        header_long;
    logic        header_short;
    logic [7:0]  own;
    logic [7:0]  digest_slot;
    logic [31:0] header_first;

    assign header_long  = beat_sop && beat_dwen[3];
    assign header_short = beat_sop && !beat_dwen[3];

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            own[s]         = !beat_sop && beat_dwen[s];
            digest_slot[s] = !beat_sop && !beat_dwen[s] && s > 0 && beat_dwen[(s + 7) % 8];
        end
    end

    // Type[0] and EP enter the CRC as 1
    always_comb begin
        header_first     = beat_data[31:0];
        header_first[24] = 1'b1;
        header_first[14] = 1'b1;
    end

    logic [255:0] data;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            data[32 * s +: 32] = ({32{own[s]}} & beat_data[32 * s +: 32])
                               | ({32{digest_slot[s]}} & beat_digest);
        end

        data[128 +: 32] |= {32{header_long}} & header_first;
        data[160 +: 32] |= ({32{header_long}} & beat_data[32 +: 32])
                         | ({32{header_short}} & header_first);
        data[192 +: 32] |= ({32{header_long}} & beat_data[64 +: 32])
                         | ({32{header_short}} & beat_data[32 +: 32]);
        data[224 +: 32] |= ({32{header_long}} & beat_data[96 +: 32])
                         | ({32{header_short}} & beat_data[64 +: 32]);
    end

    // -----------------------------------------------------------------
    // Stage 1: data term
    // -----------------------------------------------------------------

    // Each slice sums the columns of its own 32 data bits. A flat sum drew
    // all 256 bits to one height of the ingress column, where the stream
    // copies must spread along it, so the slices stay separate modules
    // and can be placed beside their bits, with only partial terms
    // travelling between them.
    localparam int SLICES = 8;

    logic [SLICES-1:0][31:0] partial;
    logic [31:0]             data_term;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        ing_ecrc_slice #(
            .COLUMNS (COLUMNS[32 * s +: 32])
        ) u_slice (
            .data    (data[32 * s +: 32]),
            .term    (partial[s])
        );
    end

    // neighbours first, so that each sum stays between its slices
    assign data_term = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
                     ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));

    // -----------------------------------------------------------------
    // Stage 1: expected remainder
    // -----------------------------------------------------------------

    // A header beat, like a full payload beat, ends in dword 7 with no
    // padding, so a header-only TLP is compared with its digest directly.
    logic [31:0] digest_remainder;
    logic [31:0] expected;

    // digest bytes back to remainder bits, complemented
    for (genvar i = 0; i < 32; i++) begin : g_expected
        assign digest_remainder[i] = !beat_digest[8 * (i / 8) + 7 - i % 8];
    end

    always_comb begin
        expected = (beat_sop || beat_dwen[7]) ? digest_remainder : 32'd0;
        for (int n = 1; n < 8; n++) begin
            expected |= {32{digest_slot[n]}} & RESIDUES[n];
        end
    end

    logic        term_valid;
    logic        term_sop;
    logic        term_long;
    logic [31:0] term;
    logic [31:0] term_expected;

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
        term_expected <= expected;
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

    // header beat from the start value advanced by its 3 or 4 dwords
    logic [31:0] remainder;
    logic [31:0] beat_term;
    logic [31:0] start;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            beat_term[j] = ^(remainder & BEAT_ROWS[j]);
        end
    end

    assign start = term_long ? LONG_START : SHORT_START;

    always_ff @(posedge clk) begin
        if (term_valid) begin
            remainder <= (term_sop ? start : beat_term) ^ term;
        end
    end

    logic [31:0] remainder_expected;
    logic        remainder_td;

    always_ff @(posedge clk) begin
        remainder_expected <= term_expected;
        remainder_td       <= term_td;
    end

    // -----------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        check_fail <= remainder_td && (remainder != remainder_expected);
    end

endmodule
