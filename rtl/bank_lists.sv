// ---------------------------------------------------------------------
// bank_lists.sv
// Header entry free list and queue links
// ---------------------------------------------------------------------

module bank_lists
    import rxcm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // allocation at the header beat
    output logic                   alloc_valid,
    output logic [ENTRY_BITS-1:0]  alloc_entry,
    input  logic                   alloc_take,

    // frees after a drop and after delivery
    input  logic                   drop_free_valid,
    input  logic [ENTRY_BITS-1:0]  drop_free_entry,
    input  logic                   deliver_free_valid,
    input  logic [ENTRY_BITS-1:0]  deliver_free_entry,
    output logic                   all_free,

    // append at commit
    input  logic                   append_valid,
    input  logic [ENTRY_BITS-1:0]  append_entry,
    input  logic [8:0]             append_func,
    input  logic [1:0]             append_class,
    input  logic [1:0]             append_charge,
    input  logic [ENTRY_BITS-1:0]  append_tail,
    input  logic [ENTRY_BITS-1:0]  append_posted_tail,
    input  logic                   append_tail_fresh,
    input  logic                   append_posted_fresh,
    input  logic [HDR_ENTRIES-1:0] append_tail_select,
    input  logic [HDR_ENTRIES-1:0] append_posted_select,
    input  logic [8:0]             upcoming_func,
    input  logic [1:0]             upcoming_class,
    output logic                   append_first,
    output logic                   append_behind_posted,

    // queue of the pick register, compared with every entry; stage M's
    // head search reads the result a cycle later
    input  logic [8:0]             pick_func,
    input  logic [1:0]             pick_class,
    output logic                   claim_two,
    output logic                   claim_three,

    // head search for a queue whose head is not in its dequeue word
    output logic                   search_found,
    output logic [ENTRY_BITS-1:0]  search_entry,

    // head at stage W, removed unless it waits for its barrier
    input  logic                   take_valid,
    input  logic [ENTRY_BITS-1:0]  take_entry,
    input  logic [HDR_ENTRIES-1:0] waiting,
    output logic                   remove_linked,
    output logic [ENTRY_BITS-1:0]  remove_next,
    output logic [1:0]             remove_charge
);

    // -----------------------------------------------------------------
    // Per-entry state
    // -----------------------------------------------------------------

    logic [HDR_ENTRIES-1:0] free_map;
    logic [HDR_ENTRIES-1:0] queued;
    logic [HDR_ENTRIES-1:0] first;
    logic [HDR_ENTRIES-1:0] linked;
    logic [ENTRY_BITS-1:0]  next_entry  [HDR_ENTRIES];
    logic [8:0]             entry_func  [HDR_ENTRIES];
    logic [1:0]             entry_class [HDR_ENTRIES];
    logic [1:0]             charge      [HDR_ENTRIES];

    // -----------------------------------------------------------------
    // Free list
    // -----------------------------------------------------------------

    localparam int SPAN = 1 << ENTRY_BITS;

    // lowest set bit by a tree of pairwise choices
    function automatic logic [ENTRY_BITS-1:0] lowest_index(input logic [SPAN-1:0] request);
        logic [SPAN-1:0]                 valid;
        logic [SPAN-1:0][ENTRY_BITS-1:0] index;
        valid = request;
        index = '0;
        for (int level = 0; level < ENTRY_BITS; level++) begin
            for (int n = 0; n < (SPAN >> (level + 1)); n++) begin
                index[n] = valid[2 * n] ? index[2 * n] : index[2 * n + 1] | ENTRY_BITS'(1 << level);
                valid[n] = valid[2 * n] | valid[2 * n + 1];
            end
        end
        return index[0];
    endfunction

    logic [ENTRY_BITS-1:0]  free_index;
    logic [HDR_ENTRIES-1:0] taken;
    logic                   refill;
    logic [HDR_ENTRIES-1:0] freed;

    assign free_index = lowest_index(SPAN'(free_map));
    assign refill     = (!alloc_valid || alloc_take) && free_map != '0;

    always_comb begin
        taken = '0;
        if (refill) begin
            taken[free_index] = 1'b1;
        end
        freed = '0;
        if (drop_free_valid) begin
            freed[drop_free_entry] = 1'b1;
        end
        if (deliver_free_valid) begin
            freed[deliver_free_entry] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map    <= '1;
            alloc_valid <= 1'b0;
        end else begin
            free_map <= (free_map & ~taken) | freed;
            if (refill) begin
                alloc_valid <= 1'b1;
            end else if (alloc_take) begin
                alloc_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            alloc_entry <= free_index;
        end
    end

    logic [HDR_ENTRIES-1:0] held_free;

    always_comb begin
        held_free = free_map;
        if (alloc_valid) begin
            held_free[alloc_entry] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        all_free <= &held_free;
    end

    // -----------------------------------------------------------------
    // Append
    // -----------------------------------------------------------------

    // Each entry sees its own removal from the take entry and its own
    // waiting bit, so no barrier check fans out to the entries.
    logic [HDR_ENTRIES-1:0] removed;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            removed[e] = take_valid && take_entry == ENTRY_BITS'(e) && !waiting[e];
        end
    end

    // The tail pointer of an empty queue is stale. It names the queue's tail
    // only while that entry is still queued there. Each entry compares its
    // queue number with the append's a cycle ahead, at stage 2 of bank_admit,
    // and drops the match when it is removed in that cycle. The entry that
    // the commit of that cycle appends is not queued yet, and it is the
    // tail only for a commit of the same queue, the fresh case.
    logic [HDR_ENTRIES-1:0] tail_match;
    logic [HDR_ENTRIES-1:0] posted_match;

    always_ff @(posedge clk) begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            tail_match[e]   <= queued[e] && !removed[e]
                            && entry_func[e] == upcoming_func
                            && entry_class[e] == upcoming_class;
            posted_match[e] <= queued[e] && !removed[e]
                            && entry_func[e] == upcoming_func
                            && entry_class[e] == CLASS_POSTED;
        end
    end

    // Removals apply first. A posted tail never waits, so its removal is
    // the take alone.
    logic [HDR_ENTRIES-1:0] tail_hit;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            tail_hit[e] = append_tail_select[e] && tail_match[e] && !removed[e];
        end
    end

    // A tail appended in the cycle before is queued and cannot be removed
    // yet, so the check of its state is skipped. The flags compare the take
    // entry with the tail's number instead of reading the per-entry hits,
    // which gives the same result, since the selects are the one-hot forms
    // of those numbers, and keeps the take entry's decode over the 96
    // entries off the path into the ready bits (trial bank run 28,
    // -55.1 ps after the clock tree).
    logic tail_queued;
    logic tail_taken;
    logic posted_queued;
    logic posted_taken;

    assign tail_queued   = (append_tail_select & tail_match) != '0;
    assign tail_taken    = take_valid && take_entry == append_tail && (append_tail_select & waiting) == '0;
    assign posted_queued = (append_posted_select & posted_match) != '0;
    assign posted_taken  = take_valid && take_entry == append_posted_tail;

    assign append_first         = !append_tail_fresh && !(tail_queued && !tail_taken);
    assign append_behind_posted = append_posted_fresh || (posted_queued && !posted_taken);

    // link of the tail, decided at the entry
    logic [HDR_ENTRIES-1:0] link_load;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            link_load[e] = append_valid
                        && append_tail_select[e]
                        && (append_tail_fresh || tail_hit[e]);
        end
    end

    // -----------------------------------------------------------------
    // Entries of the picked queue
    // -----------------------------------------------------------------

    // Each entry compares its queue with the pick register. The match is
    // registered for the head search of stage M, whose queue is the pick
    // register's of the cycle before; an entry appended in this cycle takes
    // its queue at the edge, so its match comes from the append.
    logic [HDR_ENTRIES-1:0] pick_match;
    logic [HDR_ENTRIES-1:0] search_queue;
    logic                   append_pick_match;
    logic                   append_waits;

    assign append_pick_match = append_func == pick_func && append_class == pick_class;
    assign append_waits      = append_class != CLASS_POSTED && append_behind_posted;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            pick_match[e] = entry_func[e] == pick_func && entry_class[e] == pick_class;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            search_queue[e] <= append_valid && append_entry == ENTRY_BITS'(e) ? append_pick_match : pick_match[e];
        end
    end

    // Entries of the picked queue that a pick can still take: queued, not
    // waiting for a barrier, and not removed at stage W in this cycle. An
    // append of the queue in this cycle counts as well. The
    // waiting entries of a queue are the last ones, since its barriers
    // are in the posted order. bank_pick compares the count, up to three,
    // with the picks of the queue in the pick register and stage M.
    logic [HDR_ENTRIES:0] claimable;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            claimable[e] = pick_match[e] && queued[e] && !waiting[e] && !removed[e];
        end
        claimable[HDR_ENTRIES] = append_valid && append_pick_match && !append_waits;
    end

    // saturating count by a tree of pairwise sums: bit k set means more
    // than k requests
    localparam int COUNT_SPAN = 128;

    function automatic logic [2:0] count_three(input logic [COUNT_SPAN-1:0] request);
        logic [COUNT_SPAN-1:0][2:0] sum;
        for (int n = 0; n < COUNT_SPAN; n++) begin
            sum[n] = {2'b00, request[n]};
        end
        for (int level = 0; level < 7; level++) begin
            for (int n = 0; n < (COUNT_SPAN >> (level + 1)); n++) begin
                sum[n] = {sum[2 * n][2] | sum[2 * n + 1][2]
                              | (sum[2 * n][1] & sum[2 * n + 1][0]) | (sum[2 * n][0] & sum[2 * n + 1][1]),
                          sum[2 * n][1] | sum[2 * n + 1][1] | (sum[2 * n][0] & sum[2 * n + 1][0]),
                          sum[2 * n][0] | sum[2 * n + 1][0]};
            end
        end
        return sum[0];
    endfunction

    logic [2:0] claim_count;

    assign claim_count = count_three(COUNT_SPAN'(claimable));
    assign claim_two   = claim_count[1];
    assign claim_three = claim_count[2];

    // -----------------------------------------------------------------
    // Head search
    // -----------------------------------------------------------------

    logic [HDR_ENTRIES-1:0] search_match;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            search_match[e] = first[e] && search_queue[e] && !removed[e];
        end
        search_entry = '0;
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            if (search_match[e]) begin
                search_entry = search_entry | ENTRY_BITS'(e);
            end
        end
    end

    assign search_found = search_match != '0;

    // -----------------------------------------------------------------
    // Removal
    // -----------------------------------------------------------------

    assign remove_linked = linked[take_entry];
    assign remove_next   = next_entry[take_entry];
    assign remove_charge = charge[take_entry];

    // -----------------------------------------------------------------
    // State updates
    // -----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued <= '0;
            first  <= '0;
            linked <= '0;
        end else begin
            queued <= queued & ~removed;
            first  <= first & ~removed;
            linked <= (linked & ~removed) | link_load;
            if (append_valid) begin
                queued[append_entry] <= 1'b1;
                first[append_entry]  <= append_first;
                linked[append_entry] <= 1'b0;
            end
        end
    end

    // Queue number, charge and link of an entry load through their own
    // gates, without a hold mux.
    for (genvar e = 0; e < HDR_ENTRIES; e++) begin : g_entry
        logic                  entry_clk;
        logic                  link_clk;
        logic [8:0]            stored_func;
        logic [1:0]            stored_class;
        logic [1:0]            stored_charge;
        logic [ENTRY_BITS-1:0] stored_next;

        rxcm_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (append_valid && append_entry == ENTRY_BITS'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        rxcm_clock_gate u_link_gate (
            .clk         (clk),
            .enable      (link_load[e]),
            .test_enable (scan_en),
            .gated_clk   (link_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_func   <= append_func;
            stored_class  <= append_class;
            stored_charge <= append_charge;
        end

        always_ff @(posedge link_clk) begin
            stored_next <= append_entry;
        end

        assign entry_func[e]  = stored_func;
        assign entry_class[e] = stored_class;
        assign charge[e]      = stored_charge;
        assign next_entry[e]  = stored_next;
    end

endmodule
