// ---------------------------------------------------------------------
// bank_store.sv
// Payload rows, header entries and row links
// ---------------------------------------------------------------------

module bank_store
    import rxcm_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // header entry write at the header beat
    input  logic                  header_write_valid,
    input  logic [ENTRY_BITS-1:0] header_write_entry,
    input  logic [191:0]          header_write_data,

    // payload row write
    input  logic                  payload_write_valid,
    input  logic [ROW_BITS-1:0]   payload_write_row,
    input  logic [255:0]          payload_write_data,

    // row allocation and links of the TLP being received
    output logic                  row_valid,
    output logic [ROW_BITS-1:0]   row_index,
    input  logic                  row_take,
    input  logic                  link_valid,
    input  logic [ROW_BITS-1:0]   link_from,
    input  logic [ROW_BITS-1:0]   link_to,
    input  logic                  open_close,
    input  logic                  open_drop,

    // header read
    input  logic                  header_read_valid,
    input  logic [ENTRY_BITS-1:0] header_read_entry,
    output logic [191:0]          header_read_data,

    // payload read, the link of the row read last, and the rows they free
    input  logic                  payload_read_valid,
    input  logic [ROW_BITS-1:0]   payload_read_row,
    input  logic [ROW_BITS-1:0]   payload_link_row,
    output logic [ROW_BITS-1:0]   payload_link_next,
    input  logic                  payload_link_free,
    input  logic                  payload_last_free,
    output logic [255:0]          payload_read_data
);

    // -----------------------------------------------------------------
    // Memories
    // -----------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_payload
        rxcm_ram_128x64 u_payload (
            .clk           (clk),
            .read_enable   (payload_read_valid),
            .read_address  (payload_read_row),
            .read_data     (payload_read_data[64 * lane +: 64]),
            .write_enable  (payload_write_valid),
            .write_address (payload_write_row),
            .write_data    (payload_write_data[64 * lane +: 64]),
            .write_mask    ({64{1'b1}})
        );
    end

    for (genvar part = 0; part < 3; part++) begin : g_header
        rxcm_ram_128x64 u_header (
            .clk           (clk),
            .read_enable   (header_read_valid),
            .read_address  (7'(header_read_entry)),
            .read_data     (header_read_data[64 * part +: 64]),
            .write_enable  (header_write_valid),
            .write_address (7'(header_write_entry)),
            .write_data    (header_write_data[64 * part +: 64]),
            .write_mask    ({64{1'b1}})
        );
    end

    // -----------------------------------------------------------------
    // Row links
    // -----------------------------------------------------------------

    logic [ROW_BITS-1:0] row_next [PAYLOAD_ROWS];

    for (genvar r = 0; r < PAYLOAD_ROWS; r++) begin : g_row
        logic                link_clk;
        logic [ROW_BITS-1:0] stored_next;

        rxcm_clock_gate u_link_gate (
            .clk         (clk),
            .enable      (link_valid && link_from == ROW_BITS'(r)),
            .test_enable (scan_en),
            .gated_clk   (link_clk)
        );

        always_ff @(posedge link_clk) begin
            stored_next <= link_to;
        end

        assign row_next[r] = stored_next;
    end

    assign payload_link_next = row_next[payload_link_row];

    // -----------------------------------------------------------------
    // Row free list
    // -----------------------------------------------------------------

    logic [PAYLOAD_ROWS-1:0] free_map;
    logic [PAYLOAD_ROWS-1:0] open_map;
    logic [ROW_BITS-1:0]     free_index;
    logic [PAYLOAD_ROWS-1:0] refill_map;
    logic [PAYLOAD_ROWS-1:0] taken;
    logic [PAYLOAD_ROWS-1:0] freed;
    logic                    refill;
    logic                    link_free_valid;
    logic [ROW_BITS-1:0]     link_free_row;
    logic                    last_free_valid;
    logic [ROW_BITS-1:0]     last_free_row;

    // lowest set bit by a tree of pairwise choices
    function automatic logic [ROW_BITS-1:0] lowest_index(input logic [PAYLOAD_ROWS-1:0] request);
        logic [PAYLOAD_ROWS-1:0]               valid;
        logic [PAYLOAD_ROWS-1:0][ROW_BITS-1:0] index;
        valid = request;
        index = '0;
        for (int level = 0; level < ROW_BITS; level++) begin
            for (int n = 0; n < (PAYLOAD_ROWS >> (level + 1)); n++) begin
                index[n] = valid[2 * n] ? index[2 * n] : index[2 * n + 1] | ROW_BITS'(1 << level);
                valid[n] = valid[2 * n] | valid[2 * n + 1];
            end
        end
        return index[0];
    endfunction

    assign free_index = lowest_index(free_map);

    assign refill = (!row_valid || row_take) && free_map != '0;

    always_comb begin
        refill_map = '0;
        if (refill) begin
            refill_map[free_index] = 1'b1;
        end
        taken = '0;
        if (row_take) begin
            taken[row_index] = 1'b1;
        end
        freed = '0;
        if (link_free_valid) begin
            freed[link_free_row] = 1'b1;
        end
        if (last_free_valid) begin
            freed[last_free_row] = 1'b1;
        end
        if (open_drop) begin
            freed = freed | open_map | taken;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map <= '1;
            open_map <= '0;
            row_valid <= 1'b0;
        end else begin
            free_map <= (free_map & ~refill_map) | freed;
            open_map <= open_close ? '0 : open_map | taken;
            if (refill) begin
                row_valid <= 1'b1;
            end else if (row_take) begin
                row_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            row_index <= free_index;
        end
    end

    // Rows are freed in the cycle after the readout releases them, from
    // registers, so that the header memory's output does not reach the free
    // map. The last row of a TLP is back on the free list before the returns
    // of its delivery.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_free_valid <= 1'b0;
            last_free_valid <= 1'b0;
        end else begin
            link_free_valid <= payload_link_free;
            last_free_valid <= payload_last_free;
        end
    end

    always_ff @(posedge clk) begin
        link_free_row <= payload_link_row;
        last_free_row <= payload_read_row;
    end

endmodule
