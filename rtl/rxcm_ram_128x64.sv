// ---------------------------------------------------------------------
// rxcm_ram_128x64.sv
// Two-port 128x64 memory wrapper
// ---------------------------------------------------------------------

module rxcm_ram_128x64 (
    input  logic        clk,

    // read port
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,

    // write port
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // Read data appears one cycle after the read address and holds until
    // the next read. A read of the row being written returns the old word.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
