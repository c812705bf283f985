// ---------------------------------------------------------------------
// rxcm_bank.sv
// Bank partition: 512 functions' queues
// ---------------------------------------------------------------------

module rxcm_bank
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // TLP stream from the ingress (west)
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [255:0] in_data,
    input  logic [7:0]   in_dwen,
    input  logic [8:0]   in_func,
    input  logic [1:0]   in_class,
    input  logic         in_drop,

    // link credit returns (west)
    output logic         arrival_valid,
    output logic         arrival_nonposted,
    output logic [4:0]   arrival_data,
    output logic         delivery_valid,
    output logic         delivery_nonposted,
    output logic [4:0]   delivery_data,

    // completion space returns (west)
    output logic         cpl_free_valid,
    output logic [4:0]   cpl_free_rows,

    // limit writes and profile selection (west)
    input  logic         limit_valid,
    input  logic [5:0]   limit_addr,
    input  logic [7:0]   limit_data,
    input  logic         profile_valid,
    input  logic [8:0]   profile_func,
    input  logic [2:0]   profile_index,
    output logic         profile_done,

    // status (west)
    output logic         init_done,
    output logic         empty,
    output logic [17:0]  min_sum,

    // pause (east)
    input  logic         pause_valid,
    input  logic [8:0]   pause_func,
    input  logic [1:0]   pause_class,
    input  logic         pause_set,

    // TLP stream to the merge (east)
    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_sop,
    output logic         out_eop,
    output logic [255:0] out_data,
    output logic [7:0]   out_dwen,
    output logic [8:0]   out_func
);

    // ---------------------------------------------------------------------
    // Reset and initialization pass
    // ---------------------------------------------------------------------

    logic       reset_n;
    logic       init_valid;
    logic [6:0] init_row;

    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            init_valid <= 1'b1;
            init_row   <= '0;
            init_done  <= 1'b0;
        end else if (init_valid) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) begin
                init_valid <= 1'b0;
                init_done  <= 1'b1;
            end
        end
    end

    // chains are stitched at scan insertion
    assign scan_out = scan_in;

    // ---------------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------------

    logic [63:0] min_posted;
    logic [63:0] min_nonposted;
    logic [63:0] ceiling_posted;
    logic [63:0] ceiling_nonposted;
    logic [7:0]  pool_posted;
    logic [7:0]  pool_nonposted;
    logic        profile_request;
    logic [8:0]  profile_request_func;
    logic [2:0]  profile_request_index;

    bank_limits u_limits (
        .clk               (core_clk),
        .scan_en           (scan_en),
        .limit_valid       (limit_valid),
        .limit_addr        (limit_addr),
        .limit_data        (limit_data),
        .min_posted        (min_posted),
        .min_nonposted     (min_nonposted),
        .ceiling_posted    (ceiling_posted),
        .ceiling_nonposted (ceiling_nonposted),
        .pool_posted       (pool_posted),
        .pool_nonposted    (pool_nonposted)
    );

    always_ff @(posedge core_clk) begin
        profile_request_func  <= profile_func;
        profile_request_index <= profile_index;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            profile_request <= 1'b0;
        end else begin
            profile_request <= profile_valid && init_done;
        end
    end

    // ---------------------------------------------------------------------
    // Units
    // ---------------------------------------------------------------------

    // header entries
    logic                  alloc_valid;
    logic [ENTRY_BITS-1:0] alloc_entry;
    logic                  alloc_take;
    logic                  drop_free_valid;
    logic [ENTRY_BITS-1:0] drop_free_entry;
    logic                  entry_free_valid;
    logic [ENTRY_BITS-1:0] entry_free_entry;
    logic                  all_free;

    // append
    logic                  append_valid;
    logic [ENTRY_BITS-1:0] append_entry;
    logic [8:0]            append_func;
    logic [1:0]            append_class;
    logic [1:0]            append_charge;
    logic [ENTRY_BITS-1:0] append_tail;
    logic [ENTRY_BITS-1:0] append_posted_tail;
    logic                  append_tail_fresh;
    logic                  append_posted_fresh;
    logic [HDR_ENTRIES-1:0] append_tail_select;
    logic [HDR_ENTRIES-1:0] append_posted_select;
    logic [8:0]            upcoming_func;
    logic [1:0]            upcoming_class;
    logic                  append_first;
    logic                  append_behind_posted;
    logic                  append_relaxed;
    logic                  append_id_ordering;
    logic [15:0]           append_requester;

    // search and removal
    logic                  claim_two;
    logic                  claim_three;
    logic                  search_found;
    logic [ENTRY_BITS-1:0] search_entry;
    logic                  take_valid;
    logic [ENTRY_BITS-1:0] check_entry;
    logic                  check_waiting;
    logic [HDR_ENTRIES-1:0] waiting;
    logic                  remove_valid;
    logic [8:0]            remove_func;
    logic [1:0]            remove_class;
    logic                  remove_linked;
    logic [ENTRY_BITS-1:0] remove_next;
    logic [1:0]            remove_charge;

    // pick
    logic                  pick_valid;
    logic [8:0]            pick_func;
    logic [1:0]            pick_class;
    logic [2:0]            pick_credit;

    // storage
    logic                  header_write_valid;
    logic [ENTRY_BITS-1:0] header_write_entry;
    logic [191:0]          header_write_data;
    logic                  payload_write_valid;
    logic [ROW_BITS-1:0]   payload_write_row;
    logic [255:0]          payload_write_data;
    logic                  row_valid;
    logic [ROW_BITS-1:0]   row_index;
    logic                  row_take;
    logic                  link_valid;
    logic [ROW_BITS-1:0]   link_from;
    logic [ROW_BITS-1:0]   link_to;
    logic                  open_close;
    logic                  open_drop;
    logic                  header_read_valid;
    logic [ENTRY_BITS-1:0] header_read_entry;
    logic [191:0]          header_read_data;
    logic                  payload_read_valid;
    logic [ROW_BITS-1:0]   payload_read_row;
    logic [ROW_BITS-1:0]   payload_link_row;
    logic [ROW_BITS-1:0]   payload_link_next;
    logic                  payload_link_free;
    logic                  payload_last_free;
    logic [255:0]          payload_read_data;

    // delivered totals and returns
    logic                  total_write_valid;
    logic [8:0]            total_write_func;
    logic                  total_write_nonposted;
    logic [7:0]            total_write_value;
    logic                  total_next_valid;
    logic [8:0]            total_next_func;
    logic                  pool_release_valid;
    logic                  pool_release_nonposted;
    logic                  cpl_drop_valid;
    logic [3:0]            cpl_drop_rows;
    logic                  cpl_deliver_valid;
    logic [3:0]            cpl_deliver_rows;
    logic                  profile_change;
    logic [2:0]            profile_old;
    logic [2:0]            profile_new;
    logic                  admit_busy;
    logic                  deliver_busy;

    bank_admit u_admit (
        .clk                    (core_clk),
        .rst_n                  (reset_n),
        .enable                 (init_done),
        .scan_en                (scan_en),
        .init_valid             (init_valid),
        .init_row               (init_row),
        .in_valid               (in_valid),
        .in_sop                 (in_sop),
        .in_eop                 (in_eop),
        .in_data                (in_data),
        .in_dwen                (in_dwen),
        .in_func                (in_func),
        .in_class               (in_class),
        .in_drop                (in_drop),
        .cfg_min_posted         (min_posted),
        .cfg_min_nonposted      (min_nonposted),
        .cfg_ceiling_posted     (ceiling_posted),
        .cfg_ceiling_nonposted  (ceiling_nonposted),
        .cfg_pool_posted        (pool_posted),
        .cfg_pool_nonposted     (pool_nonposted),
        .profile_valid          (profile_request),
        .profile_func           (profile_request_func),
        .profile_index          (profile_request_index),
        .profile_done           (profile_done),
        .profile_change         (profile_change),
        .profile_old            (profile_old),
        .profile_new            (profile_new),
        .alloc_valid            (alloc_valid),
        .alloc_entry            (alloc_entry),
        .alloc_take             (alloc_take),
        .drop_free_valid        (drop_free_valid),
        .drop_free_entry        (drop_free_entry),
        .append_valid           (append_valid),
        .append_entry           (append_entry),
        .append_func            (append_func),
        .append_class           (append_class),
        .append_charge          (append_charge),
        .append_tail            (append_tail),
        .append_posted_tail     (append_posted_tail),
        .append_tail_fresh      (append_tail_fresh),
        .append_posted_fresh    (append_posted_fresh),
        .append_tail_select     (append_tail_select),
        .append_posted_select   (append_posted_select),
        .upcoming_func          (upcoming_func),
        .upcoming_class         (upcoming_class),
        .append_relaxed         (append_relaxed),
        .append_id_ordering     (append_id_ordering),
        .append_requester       (append_requester),
        .header_write_valid     (header_write_valid),
        .header_write_entry     (header_write_entry),
        .header_write_data      (header_write_data),
        .payload_write_valid    (payload_write_valid),
        .payload_write_row      (payload_write_row),
        .payload_write_data     (payload_write_data),
        .row_valid              (row_valid),
        .row_index              (row_index),
        .row_take               (row_take),
        .link_valid             (link_valid),
        .link_from              (link_from),
        .link_to                (link_to),
        .open_close             (open_close),
        .open_drop              (open_drop),
        .total_write_valid      (total_write_valid),
        .total_write_func       (total_write_func),
        .total_write_nonposted  (total_write_nonposted),
        .total_write_value      (total_write_value),
        .total_next_valid       (total_next_valid),
        .total_next_func        (total_next_func),
        .pool_release_valid     (pool_release_valid),
        .pool_release_nonposted (pool_release_nonposted),
        .arrival_valid          (arrival_valid),
        .arrival_nonposted      (arrival_nonposted),
        .arrival_data           (arrival_data),
        .cpl_drop_valid         (cpl_drop_valid),
        .cpl_drop_rows          (cpl_drop_rows),
        .busy                   (admit_busy)
    );

    bank_lists u_lists (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .alloc_valid          (alloc_valid),
        .alloc_entry          (alloc_entry),
        .alloc_take           (alloc_take),
        .drop_free_valid      (drop_free_valid),
        .drop_free_entry      (drop_free_entry),
        .deliver_free_valid   (entry_free_valid),
        .deliver_free_entry   (entry_free_entry),
        .all_free             (all_free),
        .append_valid         (append_valid),
        .append_entry         (append_entry),
        .append_func          (append_func),
        .append_class         (append_class),
        .append_charge        (append_charge),
        .append_tail          (append_tail),
        .append_posted_tail   (append_posted_tail),
        .append_tail_fresh    (append_tail_fresh),
        .append_posted_fresh  (append_posted_fresh),
        .append_tail_select   (append_tail_select),
        .append_posted_select (append_posted_select),
        .upcoming_func        (upcoming_func),
        .upcoming_class       (upcoming_class),
        .append_first         (append_first),
        .append_behind_posted (append_behind_posted),
        .pick_func            (pick_func),
        .pick_class           (pick_class),
        .claim_two            (claim_two),
        .claim_three          (claim_three),
        .search_found         (search_found),
        .search_entry         (search_entry),
        .take_valid           (take_valid),
        .take_entry           (check_entry),
        .waiting              (waiting),
        .remove_linked        (remove_linked),
        .remove_next          (remove_next),
        .remove_charge        (remove_charge)
    );

    bank_pick u_pick (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .enable               (init_done),
        .scan_en              (scan_en),
        .init_valid           (init_valid),
        .init_row             (init_row),
        .append_valid         (append_valid),
        .append_entry         (append_entry),
        .append_func          (append_func),
        .append_class         (append_class),
        .append_first         (append_first),
        .append_tail          (append_tail),
        .append_tail_fresh    (append_tail_fresh),
        .append_behind_posted (append_behind_posted),
        .append_posted_tail   (append_posted_tail),
        .append_relaxed       (append_relaxed),
        .append_id_ordering   (append_id_ordering),
        .append_requester     (append_requester),
        .take_valid           (take_valid),
        .check_entry          (check_entry),
        .check_waiting        (check_waiting),
        .waiting              (waiting),
        .remove_valid         (remove_valid),
        .remove_func          (remove_func),
        .remove_class         (remove_class),
        .remove_linked        (remove_linked),
        .remove_next          (remove_next),
        .claim_two            (claim_two),
        .claim_three          (claim_three),
        .pause_valid          (pause_valid),
        .pause_func           (pause_func),
        .pause_class          (pause_class),
        .pause_set            (pause_set),
        .credit               (pick_credit),
        .pick_valid           (pick_valid),
        .pick_func            (pick_func),
        .pick_class           (pick_class)
    );

    bank_store u_store (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .header_write_valid  (header_write_valid),
        .header_write_entry  (header_write_entry),
        .header_write_data   (header_write_data),
        .payload_write_valid (payload_write_valid),
        .payload_write_row   (payload_write_row),
        .payload_write_data  (payload_write_data),
        .row_valid           (row_valid),
        .row_index           (row_index),
        .row_take            (row_take),
        .link_valid          (link_valid),
        .link_from           (link_from),
        .link_to             (link_to),
        .open_close          (open_close),
        .open_drop           (open_drop),
        .header_read_valid   (header_read_valid),
        .header_read_entry   (header_read_entry),
        .header_read_data    (header_read_data),
        .payload_read_valid  (payload_read_valid),
        .payload_read_row    (payload_read_row),
        .payload_link_row    (payload_link_row),
        .payload_link_next   (payload_link_next),
        .payload_link_free   (payload_link_free),
        .payload_last_free   (payload_last_free),
        .payload_read_data   (payload_read_data)
    );

    bank_deliver u_deliver (
        .clk                    (core_clk),
        .rst_n                  (reset_n),
        .scan_en                (scan_en),
        .init_valid             (init_valid),
        .init_row               (init_row),
        .pick_valid             (pick_valid),
        .pick_func              (pick_func),
        .pick_class             (pick_class),
        .credit                 (pick_credit),
        .search_found           (search_found),
        .search_entry           (search_entry),
        .take_valid             (take_valid),
        .check_entry            (check_entry),
        .check_waiting          (check_waiting),
        .remove_valid           (remove_valid),
        .remove_func            (remove_func),
        .remove_class           (remove_class),
        .remove_linked          (remove_linked),
        .remove_next            (remove_next),
        .remove_charge          (remove_charge),
        .header_read_valid      (header_read_valid),
        .header_read_entry      (header_read_entry),
        .header_read_data       (header_read_data),
        .payload_read_valid     (payload_read_valid),
        .payload_read_row       (payload_read_row),
        .payload_link_row       (payload_link_row),
        .payload_link_next      (payload_link_next),
        .payload_link_free      (payload_link_free),
        .payload_last_free      (payload_last_free),
        .payload_read_data      (payload_read_data),
        .entry_free_valid       (entry_free_valid),
        .entry_free_entry       (entry_free_entry),
        .total_write_valid      (total_write_valid),
        .total_write_func       (total_write_func),
        .total_write_nonposted  (total_write_nonposted),
        .total_write_value      (total_write_value),
        .total_next_valid       (total_next_valid),
        .total_next_func        (total_next_func),
        .pool_release_valid     (pool_release_valid),
        .pool_release_nonposted (pool_release_nonposted),
        .delivery_valid         (delivery_valid),
        .delivery_nonposted     (delivery_nonposted),
        .delivery_data          (delivery_data),
        .cpl_free_valid         (cpl_deliver_valid),
        .cpl_free_rows          (cpl_deliver_rows),
        .busy                   (deliver_busy),
        .out_valid              (out_valid),
        .out_ready              (out_ready),
        .out_sop                (out_sop),
        .out_eop                (out_eop),
        .out_data               (out_data),
        .out_dwen               (out_dwen),
        .out_func               (out_func)
    );

    bank_profiles u_profiles (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .enable            (init_done),
        .profile_change    (profile_change),
        .profile_old       (profile_old),
        .profile_new       (profile_new),
        .cfg_min_posted    (min_posted),
        .cfg_min_nonposted (min_nonposted),
        .min_sum           (min_sum)
    );

    // ---------------------------------------------------------------------
    // Completion space returns
    // ---------------------------------------------------------------------

    // A dropped completion and a delivered one can return in one cycle.
    // Returns are summed and given back one header a cycle with at most
    // eight rows, which keeps the totals that the tag table sees.
    logic [ENTRY_BITS:0] space_headers;
    logic [10:0]         space_rows;
    logic [ENTRY_BITS:0] headers_due;
    logic [10:0]         rows_due;
    logic [10:0]         rows_given;

    assign headers_due = space_headers + (ENTRY_BITS + 1)'(cpl_deliver_valid) + (ENTRY_BITS + 1)'(cpl_drop_valid);
    assign rows_due    = space_rows
                       + (cpl_deliver_valid ? 11'(cpl_deliver_rows) : 11'd0)
                       + (cpl_drop_valid ? 11'(cpl_drop_rows) : 11'd0);
    assign rows_given  = rows_due > 11'd8 ? 11'd8 : rows_due;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            space_headers  <= '0;
            space_rows     <= '0;
            cpl_free_valid <= 1'b0;
        end else begin
            cpl_free_valid <= headers_due != '0;
            if (headers_due != '0) begin
                space_headers <= headers_due - 1'b1;
                space_rows    <= rows_due - rows_given;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        cpl_free_rows <= 5'(rows_given);
    end

    // ---------------------------------------------------------------------
    // Status
    // ---------------------------------------------------------------------

    // Empty also waits for the credit and space returns still due, so that
    // an enable never meets a late return.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            empty <= 1'b0;
        end else begin
            empty <= init_done && all_free && !admit_busy && !deliver_busy
                  && !delivery_valid && !cpl_free_valid && headers_due == '0;
        end
    end

endmodule
