// ---------------------------------------------------------------------
// ing_ecrc_slice.sv
// ECRC data term of one 32-bit slice
// ---------------------------------------------------------------------

module ing_ecrc_slice #(
    parameter logic [31:0][31:0] COLUMNS = '0
) (
    input  logic [31:0] data,
    output logic [31:0] term
);

    function automatic logic [31:0][31:0] slice_rows();
        logic [31:0][31:0] rows;
        for (int j = 0; j < 32; j++) begin
            for (int k = 0; k < 32; k++) begin
                rows[j][k] = COLUMNS[k][j];
            end
        end
        return rows;
    endfunction

    localparam logic [31:0][31:0] ROWS = slice_rows();

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            term[j] = ^(data & ROWS[j]);
        end
    end

endmodule
