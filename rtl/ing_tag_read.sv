// ---------------------------------------------------------------------
// ing_tag_read.sv
// Tag entry select beside one memory
// ---------------------------------------------------------------------

module ing_tag_read (
    input  logic [63:0] word,
    input  logic        take_high,
    input  logic        take_low,
    input  logic [31:0] outer,
    output logic [31:0] entry
);

    assign entry = outer | ({32{take_high}} & word[63:32]) | ({32{take_low}} & word[31:0]);

endmodule
