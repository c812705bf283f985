// ---------------------------------------------------------------------
// ing_map.sv
// Function of each TLP by address, ID or tag
// ---------------------------------------------------------------------

module ing_map
    import rxcm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // accepted header at the input register
    input  logic         header_accept,
    input  logic [127:0] header,

    // function of the TLP in the checked-beat stage
    output logic [10:0]  func,

    // completion lookup request
    output logic         lookup_valid,
    output logic [9:0]   lookup_tag,
    output logic [6:0]   lookup_length,
    output logic         lookup_data
);

    // -----------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------

    // The header has passed the format checks, so one Type bit tells the
    // kinds apart (bit 3 completion, bit 4 message, bit 2 configuration).
    logic       is_completion;
    logic       by_id;
    logic       four_dword;
    logic [9:0] tag;

    assign is_completion = header[27];
    assign by_id         = header[28] || header[26];
    assign four_dword    = header[29];
    assign tag           = {header[23], header[19], header[79:72]};

    logic [10:0] address_func;
    logic [10:0] id_func;

    assign address_func = four_dword ? header[118:108] : header[86:76];
    assign id_func      = header[90:80];

    // -----------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (header_accept) begin
            func <= by_id ? id_func : address_func;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= header_accept && is_completion;
        end
    end

    always_ff @(posedge clk) begin
        lookup_tag    <= tag;
        lookup_length <= header[30] ? header[6:0] : 7'd0;
        lookup_data   <= header[30];
    end

endmodule
