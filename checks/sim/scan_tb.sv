// ---------------------------------------------------------------------
// scan_tb.sv
// Shifts patterns through every scan chain of one level
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

    // =================================================================
    // Settings
    // =================================================================

    localparam int    CHAINS         = `SCAN_CHAINS;
    localparam int    PREAMBLE           = 8;
    localparam int    CHAIN_OFFSET   = 7;
    localparam int    TAIL           = 8;
    localparam int    PATTERN_LENGTH = 64;
    localparam int    REPORT_LIMIT   = 5;

    // Alternating bits, then a walking one and a walking zero, first bit
    // shifted in at the left.
    localparam logic [PATTERN_LENGTH-1:0] PATTERN =
        64'b1010_1010_1010_1010_1101_0010_0010_0001_0000_0111_1110_1101_1011_1011_1111_0000;

    string table_path;
    int    length [CHAINS];
    int    inverting [CHAINS];
    int    longest;
    int    cycles;

    // =================================================================
    // Level under test
    // =================================================================

    logic              core_clk = 1'b0;
    logic              reg_clk = 1'b0;
    logic              core_rst_n = 1'b1;
    logic              reg_rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs stay open, so a flop that is not in shift mode
    // loads an unknown.
`ifdef SCAN_REG_CLOCK
    `SCAN_TOP u_dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    `SCAN_TOP u_dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // both clocks in phase at the 100 MHz shift rate
    always #5 core_clk = !core_clk;
    always #5 reg_clk  = !reg_clk;

    // =================================================================
    // Stimulus and expected output
    // =================================================================

    // Bit shifted into a chain at edge n, counting from 1.
    function automatic logic stimulus(int chain, int edge_number);
        int index;
        index = edge_number - 1 - PREAMBLE - CHAIN_OFFSET * chain;
        if (index < 0 || index >= PATTERN_LENGTH) begin
            return 1'b0;
        end
        return PATTERN[PATTERN_LENGTH - 1 - index];
    endfunction

    // After edge n a chain of length L shows the bit shifted in at edge
    // n - L + 1, inverted when it has an odd count of inverting stages.
    // Every flop inverts, since the kit's scan flops have only QN.
    function automatic logic expected(int chain, int edge_number);
        return stimulus(chain, edge_number - length[chain] + 1) ^ inverting[chain][0];
    endfunction

    // =================================================================
    // Run
    // =================================================================

    int compared [CHAINS];
    int unknowns [CHAINS];
    int mismatches [CHAINS];
    int edges;
    int file;
    int chain_number;
    int status;
    int failed_chains;
    string polarity;

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("FAIL scan: no +chains=FILE given");
            $finish;
        end
        file = $fopen(table_path, "r");
        if (file == 0) begin
            $display("FAIL scan: cannot open %s", table_path);
            $finish;
        end
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            status = $fscanf(file, "%d %d %d", chain_number, length[c], inverting[c]);
            if (status != 3 || chain_number != c) begin
                $display("FAIL scan: %s has no line for chain %0d", table_path, c);
                length[c] = 0;
            end
            compared[c] = 0;
            unknowns[c] = 0;
            mismatches[c] = 0;
            if (length[c] > longest) begin
                longest = length[c];
            end
        end
        $fclose(file);
        cycles = longest + PREAMBLE + CHAIN_OFFSET * (CHAINS - 1) + PATTERN_LENGTH + TAIL;

        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = stimulus(c, 1);
        end

        for (edges = 1; edges <= cycles; edges++) begin
            @(posedge core_clk);
            @(negedge core_clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] > 0 && edges >= length[c]) begin
                    compared[c]++;
                    if ($isunknown(scan_out[c])) begin
                        unknowns[c]++;
                        if (unknowns[c] + mismatches[c] <= REPORT_LIMIT) begin
                            $display("chain %0d edge %0d: scan_out unknown, expected %b",
                                     c, edges, expected(c, edges));
                        end
                    end else if (scan_out[c] !== expected(c, edges)) begin
                        mismatches[c]++;
                        if (unknowns[c] + mismatches[c] <= REPORT_LIMIT) begin
                            $display("chain %0d edge %0d: scan_out %b, expected %b",
                                     c, edges, scan_out[c], expected(c, edges));
                        end
                    end
                end
                scan_in[c] = stimulus(c, edges + 1);
            end
        end

        failed_chains = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0) begin
                failed_chains++;
                $display("FAIL %s chain %0d: no flops to shift through", `SCAN_NAME, c);
            end else if (unknowns[c] != 0 || mismatches[c] != 0) begin
                failed_chains++;
                $display("FAIL %s chain %0d: %0d flops, %0d mismatches and %0d unknowns in %0d cycles",
                         `SCAN_NAME, c, length[c], mismatches[c], unknowns[c], compared[c]);
            end else begin
                polarity = inverting[c] ? "inverting" : "in phase";
                $display("PASS %s chain %0d: %0d flops, %s, %0d cycles matched",
                         `SCAN_NAME, c, length[c], polarity, compared[c]);
            end
        end
        $display("scan shift of %s finished after %0d edges, %0d of %0d chains failed",
                 `SCAN_NAME, cycles, failed_chains, CHAINS);
        $finish;
    end

endmodule
