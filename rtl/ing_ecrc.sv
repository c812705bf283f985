// ---------------------------------------------------------------------
// ing_ecrc.sv
// Two-stage CRC-32 over 256-bit beats
// ---------------------------------------------------------------------

module ing_ecrc (
    input  logic         clk,
    input  logic         rst_n,

    // beat at the input register
    input  logic         beat_valid,
    input  logic         beat_sop,
    input  logic [255:0] beat_data,
    input  logic [31:0]  beat_digest,

    // verdict, aligned with the beat two stages later
    output logic         check_fail
);

    // -----------------------------------------------------------------
    // CRC matrices
    // -----------------------------------------------------------------

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // Column k is the remainder left by a single 1 at data bit k when bit
    // 255 is sent first, which is the polynomial advanced by k zero bits.
    function automatic logic [255:0][31:0] data_columns();
        logic [255:0][31:0] columns;
        logic [31:0]        remainder;
        remainder = POLYNOMIAL;
        for (int k = 0; k < 256; k++) begin
            columns[k] = remainder;
            remainder  = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
        end
        return columns;
    endfunction

    function automatic logic [31:0][255:0] data_rows();
        logic [255:0][31:0] columns;
        logic [31:0][255:0] rows;
        columns = data_columns();
        for (int j = 0; j < 32; j++) begin
            for (int k = 0; k < 256; k++) begin
                rows[j][k] = columns[k][j];
            end
        end
        return rows;
    endfunction

    // The running remainder enters like the first 32 data bits of the
    // beat, so its matrix is the top 32 columns of the data matrix.
    function automatic logic [31:0] initial_term();
        logic [255:0][31:0] columns;
        logic [31:0]        term;
        columns = data_columns();
        term    = 32'd0;
        for (int i = 0; i < 32; i++) begin
            term = term ^ columns[224 + i];
        end
        return term;
    endfunction

    localparam logic [31:0][255:0] ROWS = data_rows();
    localparam logic [31:0]        INITIAL_TERM = initial_term();

    // -----------------------------------------------------------------
    // Stage 1: data term
    // -----------------------------------------------------------------

    // Each slice sums the columns of its own 32 data bits. A flat sum drew
    // all 256 bits to one height of the ingress column, where the stream
    // copies must spread along it, so the slices stay separate modules
    // and can be placed beside their bits, with only partial terms
    // travelling between them.
    localparam int SLICES = 8;
    localparam logic [255:0][31:0] COLUMNS = data_columns();

    logic [SLICES-1:0][31:0] partial;
    logic [31:0]             data_term;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        ing_ecrc_slice #(
            .COLUMNS (COLUMNS[32 * s +: 32])
        ) u_slice (
            .data    (beat_data[32 * s +: 32]),
            .term    (partial[s])
        );
    end

    // neighbours first, so that each sum stays between its slices
    assign data_term = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
                     ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));

    logic        term_valid;
    logic        term_sop;
    logic [31:0] term;
    logic [31:0] term_digest;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        term_sop    <= beat_sop;
        term        <= data_term;
        term_digest <= beat_digest;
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

    logic [31:0] remainder;
    logic [31:0] state_term;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            state_term[j] = ^({remainder, 224'd0} & ROWS[j]);
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid) begin
            remainder <= (term_sop ? INITIAL_TERM : state_term) ^ term;
        end
    end

    logic [31:0] remainder_digest;
    logic        remainder_td;

    always_ff @(posedge clk) begin
        remainder_digest <= term_digest;
        remainder_td     <= term_td;
    end

    // -----------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        check_fail <= remainder_td && (~remainder != remainder_digest);
    end

endmodule
