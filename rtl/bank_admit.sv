// ---------------------------------------------------------------------
// bank_admit.sv
// TLP intake, charge and enqueue word update
// ---------------------------------------------------------------------

module bank_admit
    import rxcm_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  enable,
    input  logic                  scan_en,

    // initialization pass
    input  logic                  init_valid,
    input  logic [6:0]            init_row,

    // TLP stream
    input  logic                  in_valid,
    input  logic                  in_sop,
    input  logic                  in_eop,
    input  logic [255:0]          in_data,
    input  logic [7:0]            in_dwen,
    input  logic [8:0]            in_func,
    input  logic [1:0]            in_class,
    input  logic                  in_drop,

    // limits
    input  logic [63:0]           cfg_min_posted,
    input  logic [63:0]           cfg_min_nonposted,
    input  logic [63:0]           cfg_ceiling_posted,
    input  logic [63:0]           cfg_ceiling_nonposted,
    input  logic [7:0]            cfg_pool_posted,
    input  logic [7:0]            cfg_pool_nonposted,

    // profile selection
    input  logic                  profile_valid,
    input  logic [8:0]            profile_func,
    input  logic [2:0]            profile_index,
    output logic                  profile_done,
    output logic                  profile_change,
    output logic [2:0]            profile_old,
    output logic [2:0]            profile_new,

    // header entries
    input  logic                  alloc_valid,
    input  logic [ENTRY_BITS-1:0] alloc_entry,
    output logic                  alloc_take,
    output logic                  drop_free_valid,
    output logic [ENTRY_BITS-1:0] drop_free_entry,
    output logic                  append_valid,
    output logic [ENTRY_BITS-1:0] append_entry,
    output logic [8:0]            append_func,
    output logic [1:0]            append_class,
    output logic [1:0]            append_charge,
    output logic [ENTRY_BITS-1:0] append_tail,
    output logic [ENTRY_BITS-1:0] append_posted_tail,
    output logic                  append_tail_fresh,
    output logic                  append_posted_fresh,
    output logic [HDR_ENTRIES-1:0] append_tail_select,
    output logic [HDR_ENTRIES-1:0] append_posted_select,
    output logic [8:0]            upcoming_func,
    output logic [1:0]            upcoming_class,
    output logic                  append_relaxed,
    output logic                  append_id_ordering,
    output logic [15:0]           append_requester,

    // header and payload storage
    output logic                  header_write_valid,
    output logic [ENTRY_BITS-1:0] header_write_entry,
    output logic [191:0]          header_write_data,
    output logic                  payload_write_valid,
    output logic [ROW_BITS-1:0]   payload_write_row,
    output logic [255:0]          payload_write_data,
    input  logic                  row_valid,
    input  logic [ROW_BITS-1:0]   row_index,
    output logic                  row_take,
    output logic                  link_valid,
    output logic [ROW_BITS-1:0]   link_from,
    output logic [ROW_BITS-1:0]   link_to,
    output logic                  open_close,
    output logic                  open_drop,

    // delivered totals and pool releases from delivery
    input  logic                  total_write_valid,
    input  logic [8:0]            total_write_func,
    input  logic                  total_write_nonposted,
    input  logic [7:0]            total_write_value,
    input  logic                  total_next_valid,
    input  logic [8:0]            total_next_func,
    input  logic                  pool_release_valid,
    input  logic                  pool_release_nonposted,

    // returns
    output logic                  arrival_valid,
    output logic                  arrival_nonposted,
    output logic [4:0]            arrival_data,
    output logic                  cpl_drop_valid,
    output logic [3:0]            cpl_drop_rows,
    output logic                  busy
);

    localparam logic [1:0] CHARGE_NONE    = 2'd0;
    localparam logic [1:0] CHARGE_MINIMUM = 2'd1;
    localparam logic [1:0] CHARGE_POOL    = 2'd2;
    localparam logic [1:0] CHARGE_WINDOW  = 2'd3;

    localparam logic [1:0] OP_COMMIT  = 2'd0;
    localparam logic [1:0] OP_DISCARD = 2'd1;
    localparam logic [1:0] OP_PROFILE = 2'd2;

    // -----------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------

    logic         beat_valid;
    logic         beat_sop;
    logic         beat_eop;
    logic [255:0] beat_data;
    logic [7:0]   beat_dwen;
    logic [8:0]   beat_func;
    logic [1:0]   beat_class;
    logic         beat_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= enable && in_valid;
        end
    end

    // the beat register loads only on a valid beat
    logic beat_clk;

    rxcm_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_sop   <= in_sop;
        beat_eop   <= in_eop;
        beat_data  <= in_data;
        beat_dwen  <= in_dwen;
        beat_func  <= in_func;
        beat_class <= in_class;
        beat_drop  <= in_drop;
    end

    // -----------------------------------------------------------------
    // Header beat
    // -----------------------------------------------------------------

    logic       header_beat;
    logic       has_data;
    logic [6:0] length;
    logic [3:0] header_beats;
    logic [7:0] last_dwen;
    logic [4:0] header_credit;
    logic       header_overflow;

    assign header_beat   = beat_valid && beat_sop;
    assign has_data      = beat_data[30];
    assign length        = beat_data[6:0];
    assign header_beats  = has_data ? 4'((8'(length) + 8'd7) >> 3) : 4'd0;
    assign last_dwen     = length[2:0] == 3'd0 ? 8'hFF : 8'hFF >> (4'd8 - {1'b0, length[2:0]});

    always_comb begin
        header_credit = '0;
        if (has_data) begin
            if (beat_class == CLASS_POSTED) begin
                header_credit = 5'((8'(length) + 8'd3) >> 2);
            end else if (beat_class == CLASS_NONPOSTED) begin
                header_credit = 5'd1;
            end
        end
    end

    assign header_overflow = !alloc_valid || (has_data && !row_valid);

    // -----------------------------------------------------------------
    // TLP being received
    // -----------------------------------------------------------------

    logic                  open;
    logic                  open_overflow;
    logic                  open_has_entry;
    logic [ENTRY_BITS-1:0] open_entry;
    logic [ROW_BITS-1:0]   open_row;
    logic [3:0]            open_beats;
    logic [4:0]            open_credit;
    logic                  open_relaxed;
    logic                  open_id_ordering;
    logic [15:0]           open_requester;

    logic                  tlp_active;
    logic                  tlp_overflow;
    logic                  tlp_has_entry;
    logic [ENTRY_BITS-1:0] tlp_entry;
    logic [3:0]            tlp_beats;
    logic [4:0]            tlp_credit;
    logic                  tlp_relaxed;
    logic                  tlp_id_ordering;
    logic [15:0]           tlp_requester;
    logic                  payload_beat;
    logic                  payload_overflow;
    logic                  tlp_end;
    logic                  tlp_discard;

    // values of the TLP as seen by this beat
    always_comb begin
        if (header_beat) begin
            tlp_active    = 1'b1;
            tlp_overflow  = header_overflow;
            tlp_has_entry = !header_overflow;
            tlp_entry     = alloc_entry;
            tlp_beats     = header_beats;
            tlp_credit    = header_credit;
            tlp_relaxed     = beat_data[13];
            tlp_id_ordering = beat_data[18];
            tlp_requester   = beat_data[63:48];
        end else begin
            tlp_active    = beat_valid && open;
            tlp_overflow  = open_overflow;
            tlp_has_entry = open_has_entry;
            tlp_entry     = open_entry;
            tlp_beats     = open_beats;
            tlp_credit    = open_credit;
            tlp_relaxed     = open_relaxed;
            tlp_id_ordering = open_id_ordering;
            tlp_requester   = open_requester;
        end
    end

    assign payload_beat     = beat_valid && !beat_sop && open;
    assign payload_overflow = payload_beat && !beat_eop && !open_overflow && !row_valid;
    assign tlp_end          = tlp_active && beat_eop;
    assign tlp_discard      = beat_drop || tlp_overflow || payload_overflow;

    // entry and row allocation
    assign alloc_take = header_beat && !header_overflow;
    assign row_take   = (header_beat && !header_overflow && has_data)
                     || (payload_beat && !beat_eop && !open_overflow && row_valid);

    assign link_valid = payload_beat && !beat_eop && !open_overflow && row_valid;
    assign link_from  = open_row;
    assign link_to    = row_index;

    // header and payload writes
    assign header_write_valid = header_beat && !header_overflow;
    assign header_write_entry = alloc_entry;
    assign header_write_data  = {32'd0,
                                 header_credit,
                                 beat_dwen,
                                 last_dwen,
                                 header_beats,
                                 row_index,
                                 beat_data[127:0]};

    assign payload_write_valid = payload_beat && !open_overflow;
    assign payload_write_row   = open_row;
    assign payload_write_data  = beat_data;

    // A discarded TLP gives back its entry and rows at its last beat.
    assign open_close      = tlp_end;
    assign open_drop       = tlp_end && tlp_discard;
    assign drop_free_valid = tlp_end && tlp_discard && tlp_has_entry;
    assign drop_free_entry = tlp_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else if (tlp_active) begin
            open <= !beat_eop;
        end
    end

    always_ff @(posedge clk) begin
        if (header_beat) begin
            open_overflow  <= header_overflow;
            open_has_entry <= !header_overflow;
            open_entry     <= alloc_entry;
            open_row       <= row_index;
            open_beats     <= header_beats;
            open_credit    <= header_credit;
            open_relaxed     <= beat_data[13];
            open_id_ordering <= beat_data[18];
            open_requester   <= beat_data[63:48];
        end else if (payload_beat) begin
            open_overflow <= open_overflow || payload_overflow;
            if (link_valid) begin
                open_row <= row_index;
            end
        end
    end

    // -----------------------------------------------------------------
    // Operation at the last beat, or a profile change in a free slot
    // -----------------------------------------------------------------

    logic                  profile_pending;
    logic [8:0]            pending_func;
    logic [2:0]            pending_index;
    logic                  op_valid;
    logic [1:0]            op_kind;
    logic [8:0]            op_func;
    logic                  op_read;

    always_comb begin
        op_valid = tlp_end || profile_pending;
        op_kind  = tlp_end ? (tlp_discard ? OP_DISCARD : OP_COMMIT) : OP_PROFILE;
        op_func  = tlp_end ? beat_func : pending_func;
    end

    assign op_read = op_valid && op_kind != OP_DISCARD;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            profile_pending <= 1'b0;
        end else if (profile_valid) begin
            profile_pending <= 1'b1;
        end else if (!tlp_end) begin
            profile_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (profile_valid) begin
            pending_func  <= profile_func;
            pending_index <= profile_index;
        end
    end

    // -----------------------------------------------------------------
    // Enqueue memories
    // -----------------------------------------------------------------

    // Three memories hold the enqueue word, 16 bits of every function in the
    // lane of function bits [1:0]. The fourth holds the delivered totals.
    logic [3:0][63:0] enqueue_read;
    logic             word_write;
    logic [8:0]       word_write_func;
    logic [47:0]      word_write_data;
    logic [3:0][63:0] enqueue_write_data;
    logic [3:0][63:0] enqueue_write_mask;
    logic [3:0]       enqueue_write;
    logic [3:0][6:0]  enqueue_write_row;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            enqueue_write[m]      = init_valid || word_write;
            enqueue_write_row[m]  = init_valid ? init_row : word_write_func[8:2];
            enqueue_write_data[m] = init_valid ? 64'd0 : {4{word_write_data[16 * m +: 16]}};
            enqueue_write_mask[m] = init_valid ? {64{1'b1}} : 64'(16'hFFFF) << (16 * word_write_func[1:0]);
        end
        enqueue_write[3]      = init_valid || total_write_valid;
        enqueue_write_row[3]  = init_valid ? init_row : total_write_func[8:2];
        enqueue_write_data[3] = init_valid ? 64'd0 : {8{total_write_value}};
        enqueue_write_mask[3] = init_valid ? {64{1'b1}}
                              : 64'(8'hFF) << (16 * total_write_func[1:0] + 8 * total_write_nonposted);
    end

    for (genvar m = 0; m < 4; m++) begin : g_enqueue
        rxcm_ram_128x64 u_enqueue (
            .clk           (clk),
            .read_enable   (op_read),
            .read_address  (op_func[8:2]),
            .read_data     (enqueue_read[m]),
            .write_enable  (enqueue_write[m]),
            .write_address (enqueue_write_row[m]),
            .write_data    (enqueue_write_data[m]),
            .write_mask    (enqueue_write_mask[m])
        );
    end

    // -----------------------------------------------------------------
    // Stage 2: word read, older writes forwarded
    // -----------------------------------------------------------------

    logic                  read_valid;
    logic [1:0]            read_kind;
    logic [8:0]            read_func;
    logic [1:0]            read_class;
    logic [ENTRY_BITS-1:0] read_entry;
    logic [3:0]            read_beats;
    logic [4:0]            read_credit;
    logic                  read_overflow;
    logic [2:0]            read_index;
    logic                  read_relaxed;
    logic                  read_id_ordering;
    logic [15:0]           read_requester;
    logic                  read_hit_back;
    logic                  read_hit_older;
    logic                  read_hit_total;
    logic                  read_hit_total_older;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= op_valid;
        end
    end

    // The writes that this read misses are those of the commit stage and
    // the write-back register, and the delivered totals being written now
    // and next. Their function compares are made here, a cycle early.
    logic        back_valid;
    logic [8:0]  back_func;
    logic [47:0] back_word;
    logic        is_commit;
    logic        is_profile;
    logic [8:0]  commit_func;

    always_ff @(posedge clk) begin
        read_hit_back        <= (is_commit || is_profile) && commit_func == op_func;
        read_hit_older       <= back_valid && back_func == op_func;
        read_hit_total       <= total_next_valid && total_next_func == op_func;
        read_hit_total_older <= total_write_valid && total_write_func == op_func;
    end

    always_ff @(posedge clk) begin
        read_kind     <= op_kind;
        read_func     <= op_func;
        read_class    <= beat_class;
        read_entry    <= tlp_entry;
        read_beats    <= tlp_beats;
        read_credit   <= tlp_credit;
        read_overflow <= tlp_overflow || payload_overflow;
        read_index    <= pending_index;
        read_relaxed     <= tlp_relaxed;
        read_id_ordering <= tlp_id_ordering;
        read_requester   <= tlp_requester;
    end

    logic [47:0] older_word;
    logic        total_older_class;
    logic [7:0]  total_older_value;

    logic [47:0] read_word;
    logic [15:0] read_totals;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            read_word[16 * m +: 16] = enqueue_read[m][16 * read_func[1:0] +: 16];
        end
        read_totals = enqueue_read[3][16 * read_func[1:0] +: 16];

        if (read_hit_back) begin
            read_word = back_word;
        end else if (read_hit_older) begin
            read_word = older_word;
        end

        // fixed ranges, as in bank_deliver's removed word
        if (read_hit_total_older) begin
            if (total_older_class) begin
                read_totals[15:8] = total_older_value;
            end else begin
                read_totals[7:0] = total_older_value;
            end
        end
        if (read_hit_total) begin
            if (total_write_nonposted) begin
                read_totals[15:8] = total_write_value;
            end else begin
                read_totals[7:0] = total_write_value;
            end
        end
    end

    // charge terms from the read view, for the held count and one more
    logic [7:0]            read_enqueued;
    logic [7:0]            read_delivered;
    logic [7:0]            read_held;
    logic [2:0]            read_profile;
    logic [7:0]            read_minimum;
    logic [7:0]            read_ceiling;
    logic                  read_nonposted;
    logic [ENTRY_BITS-1:0] read_tail;

    assign read_nonposted = read_class == CLASS_NONPOSTED;
    assign read_enqueued  = read_nonposted ? read_word[15:8] : read_word[7:0];
    assign read_delivered = read_nonposted ? read_totals[15:8] : read_totals[7:0];
    assign read_held      = read_enqueued - read_delivered;
    assign read_profile   = read_word[42:40];
    assign read_minimum   = read_nonposted ? cfg_min_nonposted[8 * read_profile +: 8]
                                           : cfg_min_posted[8 * read_profile +: 8];
    assign read_ceiling   = read_nonposted ? cfg_ceiling_nonposted[8 * read_profile +: 8]
                                           : cfg_ceiling_posted[8 * read_profile +: 8];

    always_comb begin
        case (read_class)
            CLASS_NONPOSTED:  read_tail = read_word[24 +: ENTRY_BITS];
            CLASS_COMPLETION: read_tail = read_word[32 +: ENTRY_BITS];
            default:          read_tail = read_word[16 +: ENTRY_BITS];
        endcase
    end

    // -----------------------------------------------------------------
    // Stage 3: charge and commit
    // -----------------------------------------------------------------

    logic                  commit_valid;
    logic [1:0]            commit_kind;
    logic [1:0]            commit_class;
    logic [ENTRY_BITS-1:0] commit_entry;
    logic [3:0]            commit_beats;
    logic [4:0]            commit_credit;
    logic                  commit_overflow;
    logic [2:0]            commit_index;
    logic [47:0]           commit_read_word;
    logic [ENTRY_BITS-1:0] commit_tail;
    logic [ENTRY_BITS-1:0] commit_posted_tail;
    logic [HDR_ENTRIES-1:0] commit_tail_select;
    logic [HDR_ENTRIES-1:0] commit_posted_select;
    logic                  same_queue_next;
    logic                  after_posted_next;
    logic [ENTRY_BITS-1:0] tail_next;
    logic [ENTRY_BITS-1:0] posted_tail_next;

    // A commit of the same queue in this cycle makes its own entry the tail
    // that the next commit links to. The tails are also registered one-hot,
    // so that each entry in bank_lists knows that it is a tail without a
    // decoder of its own.
    assign same_queue_next   = is_commit && commit_func == read_func && commit_class == read_class;
    assign after_posted_next = is_commit && commit_func == read_func && commit_class == CLASS_POSTED;
    assign tail_next         = same_queue_next ? commit_entry : read_tail;
    assign posted_tail_next  = after_posted_next ? commit_entry : read_word[16 +: ENTRY_BITS];
    logic [7:0]            commit_held;
    logic [7:0]            commit_minimum;
    logic [7:0]            commit_ceiling;
    logic                  commit_relaxed;
    logic                  commit_id_ordering;
    logic [15:0]           commit_requester;
    logic                  commit_same_function;
    logic                  commit_same_queue;
    logic                  commit_after_posted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        commit_kind          <= read_kind;
        commit_func          <= read_func;
        commit_class         <= read_class;
        commit_entry         <= read_entry;
        commit_beats         <= read_beats;
        commit_credit        <= read_credit;
        commit_overflow      <= read_overflow;
        commit_index         <= read_index;
        commit_read_word     <= read_word;
        commit_tail          <= tail_next;
        commit_posted_tail   <= posted_tail_next;
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            commit_tail_select[e]   <= tail_next == ENTRY_BITS'(e);
            commit_posted_select[e] <= posted_tail_next == ENTRY_BITS'(e);
        end
        commit_held          <= read_held;
        commit_minimum       <= read_minimum;
        commit_ceiling       <= read_ceiling;
        commit_relaxed       <= read_relaxed;
        commit_id_ordering   <= read_id_ordering;
        commit_requester     <= read_requester;
        commit_same_function <= (is_commit || is_profile) && commit_func == read_func;
        commit_same_queue    <= same_queue_next;
        commit_after_posted  <= after_posted_next;
    end

    // Requirement 9 loop: the commit of the cycle before, one of the same
    // function, is taken from the write-back register. It can only have
    // added one TLP to this queue and made its own entry the tail. Which
    // case applies was decided at stage 2, so the loop holds no compare.
    logic                  back_same_queue;
    logic                  back_posted;
    logic [47:0]           word;

    assign back_same_queue = commit_same_queue;
    assign back_posted     = commit_after_posted;
    assign word            = commit_same_function ? back_word : commit_read_word;

    // enqueue word fields
    logic [7:0]            enqueued_posted;
    logic [7:0]            enqueued_nonposted;
    logic [2:0]            profile;

    assign enqueued_posted    = word[7:0];
    assign enqueued_nonposted = word[15:8];
    assign profile            = word[42:40];

    logic                  nonposted;
    logic                  below_minimum;
    logic                  below_ceiling;
    logic [1:0]            pool_room;
    logic [1:0]            charge;

    assign nonposted     = commit_class == CLASS_NONPOSTED;
    // The held count is compared here, from registers, so that the
    // enqueue memory's read ends at the subtraction in stage 2.
    logic [8:0] held_next;

    assign held_next     = {1'b0, commit_held} + 9'd1;
    assign below_minimum = back_same_queue ? held_next < {1'b0, commit_minimum} : commit_held < commit_minimum;
    assign below_ceiling = back_same_queue ? held_next < {1'b0, commit_ceiling} : commit_held < commit_ceiling;

    always_comb begin
        if (commit_class == CLASS_COMPLETION) begin
            charge = CHARGE_NONE;
        end else if (below_minimum) begin
            charge = CHARGE_MINIMUM;
        end else if (below_ceiling && pool_room[nonposted]) begin
            charge = CHARGE_POOL;
        end else begin
            charge = CHARGE_WINDOW;
        end
    end

    logic is_discard;

    assign is_commit  = commit_valid && commit_kind == OP_COMMIT;
    assign is_profile = commit_valid && commit_kind == OP_PROFILE;
    assign is_discard = commit_valid && commit_kind == OP_DISCARD;

    assign append_valid       = is_commit;
    assign append_entry       = commit_entry;
    assign append_func        = commit_func;
    assign append_class       = commit_class;
    assign append_charge      = charge;
    assign append_tail          = commit_tail;
    assign append_posted_tail   = commit_posted_tail;
    assign append_tail_select   = commit_tail_select;
    assign append_posted_select = commit_posted_select;
    assign append_tail_fresh    = back_same_queue;
    assign append_posted_fresh  = back_posted;

    // queue of the next cycle's append, for the tail checks in bank_lists
    assign upcoming_func  = read_func;
    assign upcoming_class = read_class;

    // RO, IDO and requester ID reach the barrier decision in bank_pick,
    // where the final revision waives barriers by attribute.
    assign append_relaxed      = commit_relaxed;
    assign append_id_ordering  = commit_id_ordering;
    assign append_requester    = commit_requester;

    // new enqueue word
    logic [47:0] new_word;

    // fields only, so that the unused bits are written as zero
    always_comb begin
        new_word = '0;
        new_word[7:0]               = enqueued_posted;
        new_word[15:8]              = enqueued_nonposted;
        new_word[16 +: ENTRY_BITS]  = word[16 +: ENTRY_BITS];
        new_word[24 +: ENTRY_BITS]  = word[24 +: ENTRY_BITS];
        new_word[32 +: ENTRY_BITS]  = word[32 +: ENTRY_BITS];
        new_word[42:40]             = profile;
        if (is_commit) begin
            case (commit_class)
                CLASS_NONPOSTED: begin
                    new_word[15:8]              = enqueued_nonposted + 8'd1;
                    new_word[24 +: ENTRY_BITS]  = commit_entry;
                end
                CLASS_COMPLETION: begin
                    new_word[32 +: ENTRY_BITS]  = commit_entry;
                end
                default: begin
                    new_word[7:0]               = enqueued_posted + 8'd1;
                    new_word[16 +: ENTRY_BITS]  = commit_entry;
                end
            endcase
        end
        if (is_profile) begin
            new_word[42:40] = commit_index;
        end
    end

    assign word_write      = back_valid;
    assign word_write_func = back_func;
    assign word_write_data = back_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
        end else begin
            back_valid <= is_commit || is_profile;
        end
    end

    always_ff @(posedge clk) begin
        back_func         <= commit_func;
        back_word         <= new_word;
        older_word        <= back_word;
        total_older_class <= total_write_nonposted;
        total_older_value <= total_write_value;
    end

    // -----------------------------------------------------------------
    // Pool use
    // -----------------------------------------------------------------

    // The room of each pool is registered for the next commit, for either
    // outcome of this one, so that the compare is outside the loop.
    logic [1:0][7:0] pool_used;
    logic [1:0][7:0] pool_size;
    logic [1:0]      pool_take;
    logic [1:0]      pool_give;
    logic [1:0][7:0] used_kept;
    logic [1:0][7:0] used_taken;
    logic [1:0]      room_kept;
    logic [1:0]      room_taken;

    assign pool_size[0] = cfg_pool_posted;
    assign pool_size[1] = cfg_pool_nonposted;

    always_comb begin
        pool_take = '0;
        pool_give = '0;
        if (is_commit && charge == CHARGE_POOL) begin
            pool_take[nonposted] = 1'b1;
        end
        if (pool_release_valid) begin
            pool_give[pool_release_nonposted] = 1'b1;
        end
        for (int c = 0; c < 2; c++) begin
            used_kept[c]  = pool_used[c] - 8'(pool_give[c]);
            used_taken[c] = pool_used[c] + 8'd1 - 8'(pool_give[c]);
            room_kept[c]  = used_kept[c] < pool_size[c];
            room_taken[c] = used_taken[c] < pool_size[c];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pool_used <= '0;
            pool_room <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                pool_used[c] <= pool_take[c] ? used_taken[c] : used_kept[c];
                pool_room[c] <= pool_take[c] ? room_taken[c] : room_kept[c];
            end
        end
    end

    // -----------------------------------------------------------------
    // Returns
    // -----------------------------------------------------------------

    // A TLP that the bank had no room for is discarded, and its credit is
    // returned as on arrival so that the link does not lose it.
    logic arrival;
    logic overflow_credit;

    assign arrival         = is_commit && (charge == CHARGE_MINIMUM || charge == CHARGE_POOL);
    assign overflow_credit = is_discard && commit_overflow && commit_class != CLASS_COMPLETION;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid  <= 1'b0;
            cpl_drop_valid <= 1'b0;
            profile_done   <= 1'b0;
            profile_change <= 1'b0;
        end else begin
            arrival_valid  <= arrival || overflow_credit;
            cpl_drop_valid <= is_discard && commit_class == CLASS_COMPLETION;
            profile_done   <= is_profile;
            profile_change <= is_profile && profile != commit_index;
        end
    end

    assign busy = beat_valid || open || read_valid || commit_valid || arrival_valid || cpl_drop_valid;

    always_ff @(posedge clk) begin
        arrival_nonposted <= nonposted;
        arrival_data      <= commit_credit;
        cpl_drop_rows     <= commit_beats;
        profile_old       <= profile;
        profile_new       <= commit_index;
    end

endmodule
