// ---------------------------------------------------------------------
// rxcm_pkg.sv
// Shared sizes and encodings
// ---------------------------------------------------------------------

package rxcm_pkg;

    // sizes
    localparam int HDR_ENTRIES     = 96;
    localparam int ENTRY_BITS      = $clog2(HDR_ENTRIES);
    localparam int PAYLOAD_ROWS    = 128;
    localparam int ROW_BITS        = 7;
    localparam int BANK_FUNCTIONS  = 512;
    localparam int FUNCTION_BITS   = 11;
    localparam int BANK_FUNC_BITS  = 9;
    localparam int PROFILES        = 8;
    localparam int TAGS            = 1024;
    localparam int SCAN_CHAINS     = 4;
    localparam int TOP_SCAN_CHAINS = 8;

    // TLP classes
    localparam logic [1:0] CLASS_POSTED     = 2'd0;
    localparam logic [1:0] CLASS_NONPOSTED  = 2'd1;
    localparam logic [1:0] CLASS_COMPLETION = 2'd2;

    // Fmt and Type of header DW0
    localparam logic [4:0] TYPE_MEMORY      = 5'b00000;
    localparam logic [4:0] TYPE_CONFIG0     = 5'b00100;
    localparam logic [4:0] TYPE_COMPLETION  = 5'b01010;
    localparam logic [4:0] TYPE_MESSAGE_ID  = 5'b10010;

endpackage
