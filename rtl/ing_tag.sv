// ---------------------------------------------------------------------
// ing_tag.sv
// Tag table, reservations and completion space
// ---------------------------------------------------------------------

module ing_tag
    import rxcm_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // reservation port
    input  logic         rsv_valid,
    output logic         rsv_ready,
    input  logic         rsv_release,
    input  logic [9:0]   rsv_tag,
    input  logic [10:0]  rsv_func,
    input  logic [7:0]   rsv_len,
    output logic         rsv_resp_valid,
    output logic [9:0]   rsv_resp_tag,
    output logic         rsv_resp_granted,

    // port state
    input  logic         ready_next,
    input  logic         completion_next,

    // completion lookup
    input  logic         lookup_valid,
    input  logic [9:0]   lookup_tag,
    input  logic [6:0]   lookup_length,
    input  logic         lookup_data,
    output logic         lookup_done,
    output logic         lookup_hit,
    output logic [10:0]  lookup_func,

    // completion space
    input  logic [3:0]   bank_cpl_free_valid,
    input  logic [19:0]  bank_cpl_free_rows,
    input  logic         fc_enable,
    input  logic [31:0]  cpl_space_headers,
    input  logic [31:0]  cpl_space_rows,

    // status
    output logic         init_done,
    output logic         tags_idle
);

    // -----------------------------------------------------------------
    // Entry layout
    // -----------------------------------------------------------------

    typedef struct packed {
        logic        valid;
        logic [10:0] func;
        logic [7:0]  remaining;
        logic [3:0]  headers;
        logic [4:0]  rows;
        logic [2:0]  spare;
    } entry_t;

    typedef enum logic [1:0] {
        OP_RESERVE = 2'd0,
        OP_RELEASE = 2'd1,
        OP_LOOKUP  = 2'd2
    } op_t;

    // -----------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsv_ready <= 1'b0;
        end else begin
            rsv_ready <= ready_next && !completion_next;
        end
    end

    logic        enable;
    logic        request_valid;
    logic        request_enabled;
    logic        request_release;
    logic [9:0]  request_tag;
    logic [10:0] request_func;
    logic [7:0]  request_len;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= rsv_valid && rsv_ready;
        end
    end

    // A reservation sees cr_enable as it was in its cycle of acceptance
    // (enable is the same register as cr_enable).
    always_ff @(posedge clk) begin
        request_enabled <= enable;
        request_release <= rsv_release;
        request_tag     <= rsv_tag;
        request_func    <= rsv_func;
        request_len     <= rsv_len;
    end

    logic [7:0] space_headers [4];
    logic [7:0] space_rows [4];
    logic [3:0] free_valid;
    logic [4:0] free_rows [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable     <= 1'b0;
            free_valid <= '0;
        end else begin
            enable     <= fc_enable;
            free_valid <= bank_cpl_free_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            space_headers[b] <= cpl_space_headers[8*b +: 8];
            space_rows[b]    <= cpl_space_rows[8*b +: 8];
            free_rows[b]     <= bank_cpl_free_rows[5*b +: 5];
        end
    end

    // -----------------------------------------------------------------
    // Issue
    // -----------------------------------------------------------------

    // A lookup and an accepted request never meet here, because rsv_ready
    // is low in the cycle that would place a request beside the lookup.
    logic       issue_valid;
    op_t        issue_op;
    logic [9:0] issue_tag;
    logic [7:0] issue_len;
    logic [3:0] issue_headers;
    logic [4:0] issue_rows;
    logic       issue_len_good;

    // State is random until the first reset, so checks wait for it.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(request_valid && lookup_valid));
        end
    end

    assign issue_valid = request_valid || lookup_valid;
    assign issue_tag   = lookup_valid ? lookup_tag : request_tag;

    always_comb begin
        if (lookup_valid) begin
            issue_op = OP_LOOKUP;
        end else if (request_release) begin
            issue_op = OP_RELEASE;
        end else begin
            issue_op = OP_RESERVE;
        end
    end

    // headers and rows of the worst-case split
    always_comb begin
        if (lookup_valid) begin
            issue_len      = {1'b0, lookup_length};
            issue_headers  = 4'd1;
            issue_rows     = 5'((lookup_length + 7'd7) >> 3);
            issue_len_good = 1'b1;
        end else begin
            issue_len      = request_len;
            issue_headers  = 4'((9'(request_len) + 9'd30) >> 4);
            issue_rows     = 5'((9'(request_len) + 9'd14) >> 3);
            issue_len_good = (request_len != 8'd0) && (request_len <= 8'd128);
        end
    end

    // headroom of the bank after the reservation
    logic [8:0] issue_headroom_headers;
    logic [8:0] issue_headroom_rows;

    assign issue_headroom_headers = {1'b0, space_headers[request_func[10:9]]} - 9'(issue_headers);
    assign issue_headroom_rows    = {1'b0, space_rows[request_func[10:9]]} - 9'(issue_rows);

    // -----------------------------------------------------------------
    // Tag memories
    // -----------------------------------------------------------------

    // memory by tag [9:8], row by [7:1], half by [0]
    logic [3:0]       read_enable;
    logic [63:0]      read_data [4];
    logic [3:0]       write_enable;
    logic [6:0]       write_address;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            read_enable[m] = issue_valid && (issue_tag[9:8] == 2'(m));
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_memory
        rxcm_ram_128x64 u_ram (
            .clk           (clk),
            .read_enable   (read_enable[m]),
            .read_address  (issue_tag[7:1]),
            .read_data     (read_data[m]),
            .write_enable  (write_enable[m]),
            .write_address (write_address),
            .write_data    (write_data),
            .write_mask    (write_mask)
        );
    end

    // -----------------------------------------------------------------
    // Read stage
    // -----------------------------------------------------------------

    logic       read_valid;
    op_t        read_op;
    logic [9:0] read_tag;
    logic [10:0] read_func;
    logic [7:0] read_len;
    logic       read_data_flag;
    logic [3:0] read_headers;
    logic [4:0] read_rows;
    logic       read_len_good;
    logic       read_enabled;
    logic [8:0] read_headroom_headers;
    logic [8:0] read_headroom_rows;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_op        <= issue_op;
        read_tag       <= issue_tag;
        read_func      <= request_func;
        read_len       <= issue_len;
        read_data_flag <= lookup_data;
        read_headers   <= issue_headers;
        read_rows      <= issue_rows;
        read_len_good  <= issue_len_good;
        read_enabled   <= request_enabled;
        read_headroom_headers <= issue_headroom_headers;
        read_headroom_rows    <= issue_headroom_rows;
    end

    // Entry of the tag. Each memory's half is selected beside it, and the
    // entries pass from the outer memories of the stack to the inner ones,
    // where only the selected memory adds a nonzero half. A select of
    // whole words at one height drew all 256 read wires along the memory
    // column, beside the stream that runs down it.
    logic [31:0] read_half [4];
    entry_t      read_entry;

    for (genvar m = 0; m < 4; m++) begin : g_read
        logic [31:0] outer;

        if (m == 1) begin : g_lower
            assign outer = read_half[0];
        end else if (m == 2) begin : g_upper
            assign outer = read_half[3];
        end else begin : g_end
            assign outer = 32'd0;
        end

        ing_tag_read u_read (
            .word      (read_data[m]),
            .take_high (read_tag[9:8] == 2'(m) && read_tag[0]),
            .take_low  (read_tag[9:8] == 2'(m) && !read_tag[0]),
            .outer     (outer),
            .entry     (read_half[m])
        );
    end

    assign read_entry = read_half[1] | read_half[2];

    // Margin of a reservation against the space in use and the change
    // that the write-back stage applies at the end of this cycle. The
    // change of the operation now in the update stage is added there.
    logic       pending_valid;
    logic [1:0] pending_bank;
    logic       pending_add;
    logic [3:0] pending_headers;
    logic [4:0] pending_rows;
    logic [7:0] used_headers [4];
    logic [7:0] used_rows [4];
    logic [9:0] margin_headers;
    logic [9:0] margin_rows;

    always_comb begin
        margin_headers = {read_headroom_headers[8], read_headroom_headers}
                       - 10'(used_headers[read_func[10:9]]);
        margin_rows    = {read_headroom_rows[8], read_headroom_rows}
                       - 10'(used_rows[read_func[10:9]]);
        if (pending_valid && (pending_bank == read_func[10:9])) begin
            if (pending_add) begin
                margin_headers = margin_headers - 10'(pending_headers);
                margin_rows    = margin_rows - 10'(pending_rows);
            end else begin
                margin_headers = margin_headers + 10'(pending_headers);
                margin_rows    = margin_rows + 10'(pending_rows);
            end
        end
    end

    // -----------------------------------------------------------------
    // Update stage
    // -----------------------------------------------------------------

    logic        update_valid;
    op_t         update_op;
    logic [9:0]  update_tag;
    logic [10:0] update_func;
    logic [7:0]  update_len;
    logic        update_data_flag;
    logic [3:0]  update_headers;
    logic [4:0]  update_rows;
    logic        update_len_good;
    logic        update_enabled;
    entry_t      update_memory;
    logic [9:0]  update_margin_headers;
    logic [9:0]  update_margin_rows;
    logic [3:1]  update_bypass;

    // write-back stages, newest first
    logic        writeback_valid [1:3];
    logic [9:0]  writeback_tag [1:3];
    entry_t      writeback_entry [1:3];
    logic        writeback_write;

    // The memory misses the three operations ahead in the pipeline, so
    // the tag is compared with them here and the newest match wins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_op               <= read_op;
        update_tag              <= read_tag;
        update_func             <= read_func;
        update_len              <= read_len;
        update_data_flag        <= read_data_flag;
        update_headers          <= read_headers;
        update_rows             <= read_rows;
        update_len_good         <= read_len_good;
        update_enabled          <= read_enabled;
        update_memory           <= read_entry;
        update_margin_headers   <= margin_headers;
        update_margin_rows      <= margin_rows;
        update_bypass[1]        <= update_valid && (update_tag == read_tag);
        update_bypass[2]        <= writeback_valid[1] && (writeback_tag[1] == read_tag);
        update_bypass[3]        <= writeback_valid[2] && (writeback_tag[2] == read_tag);
    end

    // current entry
    entry_t entry;

    always_comb begin
        if (update_bypass[1]) begin
            entry = writeback_entry[1];
        end else if (update_bypass[2]) begin
            entry = writeback_entry[2];
        end else if (update_bypass[3]) begin
            entry = writeback_entry[3];
        end else begin
            entry = update_memory;
        end
    end

    // Completion space returned by the banks reaches the check one cycle
    // after it is applied, which only delays a grant.
    logic [1:0] request_bank;
    logic       pending_here;
    logic       fits_headers;
    logic       fits_rows;
    logic       space_fits;

    assign request_bank = update_func[10:9];
    assign pending_here = pending_valid && (pending_bank == request_bank);

    always_comb begin
        if (!pending_here) begin
            fits_headers = !update_margin_headers[9];
            fits_rows    = !update_margin_rows[9];
        end else if (pending_add) begin
            fits_headers = ($signed(update_margin_headers) >= $signed({6'd0, pending_headers}));
            fits_rows    = ($signed(update_margin_rows) >= $signed({5'd0, pending_rows}));
        end else begin
            fits_headers = ($signed(update_margin_headers) >= -$signed({6'd0, pending_headers}));
            fits_rows    = ($signed(update_margin_rows) >= -$signed({5'd0, pending_rows}));
        end
    end

    assign space_fits = fits_headers && fits_rows;

    // decisions
    logic is_reserve;
    logic is_release;
    logic is_lookup;
    logic grant_reserve;
    logic grant_release;
    logic hit;
    logic final_completion;
    logic freed;

    assign is_reserve       = update_valid && (update_op == OP_RESERVE);
    assign is_release       = update_valid && (update_op == OP_RELEASE);
    assign is_lookup        = update_valid && (update_op == OP_LOOKUP);
    assign grant_reserve    = is_reserve && update_enabled && update_len_good && !entry.valid && space_fits;
    assign grant_release    = is_release && entry.valid;
    assign hit              = is_lookup
                           && entry.valid
                           && (update_len <= entry.remaining)
                           && (entry.headers != 4'd0)
                           && (update_rows <= entry.rows);
    assign final_completion = !update_data_flag || (update_len == entry.remaining);
    assign freed            = grant_release || (hit && final_completion);

    // new entry
    entry_t next_entry;

    always_comb begin
        next_entry = entry;
        if (grant_reserve) begin
            next_entry.valid     = 1'b1;
            next_entry.func      = update_func;
            next_entry.remaining = update_len;
            next_entry.headers   = update_headers;
            next_entry.rows      = update_rows;
            next_entry.spare     = 3'd0;
        end else if (freed) begin
            next_entry = '0;
        end else if (hit) begin
            next_entry.remaining = entry.remaining - update_len;
            next_entry.headers   = entry.headers - 4'd1;
            next_entry.rows      = entry.rows - update_rows;
        end
    end

    // Space returned by a release or by the last completion of a tag.
    // A completion's own header and rows stay in use until the bank
    // frees them.
    logic [3:0] return_headers;
    logic [4:0] return_rows;

    always_comb begin
        if (grant_release) begin
            return_headers = entry.headers;
            return_rows    = entry.rows;
        end else begin
            return_headers = entry.headers - 4'd1;
            return_rows    = entry.rows - update_rows;
        end
    end

    // -----------------------------------------------------------------
    // Completion space counters
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= grant_reserve || freed;
        end
    end

    // Loaded only with pending_valid, and reset. Loaded every cycle, they
    // follow the unread tag memory after reset, and the counter adders of
    // the netlist carry those unknowns into used_rows in a four-state
    // simulation.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_bank    <= 2'd0;
            pending_add     <= 1'b0;
            pending_headers <= 4'd0;
            pending_rows    <= 5'd0;
        end else if (grant_reserve || freed) begin
            pending_bank    <= is_reserve ? request_bank : entry.func[10:9];
            pending_add     <= is_reserve;
            pending_headers <= is_reserve ? update_headers : return_headers;
            pending_rows    <= is_reserve ? update_rows : return_rows;
        end
    end

    logic [7:0] change_headers [4];
    logic [7:0] change_rows [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            change_headers[b] = 8'd0;
            change_rows[b]    = 8'd0;
            if (pending_valid && (pending_bank == 2'(b))) begin
                change_headers[b] = pending_add ? 8'(pending_headers) : -8'(pending_headers);
                change_rows[b]    = pending_add ? 8'(pending_rows) : -8'(pending_rows);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                used_headers[b] <= 8'd0;
                used_rows[b]    <= 8'd0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                used_headers[b] <= used_headers[b] + change_headers[b] - 8'(free_valid[b]);
                used_rows[b]    <= used_rows[b] + change_rows[b]
                                 - (free_valid[b] ? 8'(free_rows[b]) : 8'd0);
            end
        end
    end

    // reserved tags
    logic [10:0] reserved_tags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved_tags <= 11'd0;
        end else if (pending_valid && pending_add) begin
            reserved_tags <= reserved_tags + 11'd1;
        end else if (pending_valid) begin
            reserved_tags <= reserved_tags - 11'd1;
        end
    end

    logic space_returned;

    always_comb begin
        space_returned = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if ((used_headers[b] != 8'd0) || (used_rows[b] != 8'd0)) begin
                space_returned = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tags_idle <= 1'b0;
        end else begin
            tags_idle <= (reserved_tags == 11'd0) && space_returned && !pending_valid;
        end
    end

    // -----------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsv_resp_valid   <= 1'b0;
            rsv_resp_tag     <= 10'd0;
            rsv_resp_granted <= 1'b0;
        end else begin
            rsv_resp_valid   <= is_reserve || is_release;
            rsv_resp_tag     <= update_tag;
            rsv_resp_granted <= grant_reserve || grant_release;
        end
    end

    assign lookup_done = is_lookup;
    assign lookup_hit  = hit;
    assign lookup_func = entry.func;

    // -----------------------------------------------------------------
    // Write-back
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writeback_valid[1] <= 1'b0;
            writeback_valid[2] <= 1'b0;
            writeback_valid[3] <= 1'b0;
            writeback_write    <= 1'b0;
        end else begin
            writeback_valid[1] <= update_valid;
            writeback_valid[2] <= writeback_valid[1];
            writeback_valid[3] <= writeback_valid[2];
            writeback_write    <= grant_reserve || grant_release || hit;
        end
    end

    always_ff @(posedge clk) begin
        writeback_tag[1]   <= update_tag;
        writeback_entry[1] <= next_entry;
        writeback_tag[2]   <= writeback_tag[1];
        writeback_entry[2] <= writeback_entry[1];
        writeback_tag[3]   <= writeback_tag[2];
        writeback_entry[3] <= writeback_entry[2];
    end

    // -----------------------------------------------------------------
    // Initialization pass
    // -----------------------------------------------------------------

    logic [6:0] init_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_row  <= 7'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_row  <= init_row + 7'd1;
            init_done <= (init_row == 7'd127);
        end
    end

    always_comb begin
        if (!init_done) begin
            write_enable  = 4'b1111;
            write_address = init_row;
            write_data    = 64'd0;
            write_mask    = {64{1'b1}};
        end else begin
            for (int m = 0; m < 4; m++) begin
                write_enable[m] = writeback_write && (writeback_tag[1][9:8] == 2'(m));
            end
            write_address = writeback_tag[1][7:1];
            write_data    = {writeback_entry[1], writeback_entry[1]};
            write_mask    = writeback_tag[1][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
    end

endmodule
