// ---------------------------------------------------------------------
// bank_pick.sv
// Queue eligibility, ordering barriers and round-robin pick
// ---------------------------------------------------------------------

module bank_pick
    import rxcm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   enable,
    input  logic                   scan_en,

    // initialization pass
    input  logic                   init_valid,
    input  logic [6:0]             init_row,

    // append at commit
    input  logic                   append_valid,
    input  logic [ENTRY_BITS-1:0]  append_entry,
    input  logic [8:0]             append_func,
    input  logic [1:0]             append_class,
    input  logic                   append_first,
    input  logic [ENTRY_BITS-1:0]  append_tail,
    input  logic                   append_tail_fresh,
    input  logic                   append_behind_posted,
    input  logic [ENTRY_BITS-1:0]  append_posted_tail,
    input  logic                   append_relaxed,
    input  logic                   append_id_ordering,
    input  logic [15:0]            append_requester,

    // head at stage W and its barrier check
    input  logic                   take_valid,
    input  logic [ENTRY_BITS-1:0]  check_entry,
    output logic                   check_waiting,
    output logic [HDR_ENTRIES-1:0] waiting,

    // removal of a head
    input  logic                   remove_valid,
    input  logic [8:0]             remove_func,
    input  logic [1:0]             remove_class,
    input  logic                   remove_linked,
    input  logic [ENTRY_BITS-1:0]  remove_next,

    // entries of the pick register's queue that a pick can still take,
    // more than one and more than two (bank_lists)
    input  logic                   claim_two,
    input  logic                   claim_three,

    // pause updates
    input  logic                   pause_valid,
    input  logic [8:0]             pause_func,
    input  logic [1:0]             pause_class,
    input  logic                   pause_set,

    // room for picks downstream
    input  logic [2:0]             credit,

    // pick
    output logic                   pick_valid,
    output logic [8:0]             pick_func,
    output logic [1:0]             pick_class
);

    localparam int GROUPS     = 16;
    localparam int GROUP_SIZE = 32;
    localparam int GROUP_BITS = GROUP_SIZE * 3;

    // -----------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------

    // bits above the lowest set bit, with a log-depth prefix OR instead of
    // a carry chain
    function automatic logic [31:0] above_lowest(input logic [31:0] request);
        logic [31:0] below;
        below = request << 1;
        below = below | (below << 1);
        below = below | (below << 2);
        below = below | (below << 4);
        below = below | (below << 8);
        below = below | (below << 16);
        return below;
    endfunction

    function automatic logic [31:0] lowest(input logic [31:0] request);
        return request & ~above_lowest(request);
    endfunction

    // first request above the mask of the last grant, wrapping
    function automatic logic [31:0] first_after(input logic [31:0] request, input logic [31:0] above);
        logic [31:0] upper;
        upper = request & above;
        return upper != '0 ? lowest(upper) : lowest(request);
    endfunction

    function automatic logic [4:0] encode(input logic [31:0] onehot);
        logic [4:0] index;
        index = '0;
        for (int i = 0; i < 32; i++) begin
            if (onehot[i]) begin
                index = index | 5'(i);
            end
        end
        return index;
    endfunction

    // -----------------------------------------------------------------
    // Ordering state per entry
    // -----------------------------------------------------------------

    logic [HDR_ENTRIES-1:0] waits_completion;
    logic [ENTRY_BITS-1:0]  barrier [HDR_ENTRIES];

    logic                   append_waits;
    logic                   release_valid;
    logic [HDR_ENTRIES-1:0] released;
    logic                   release_nonposted;
    logic                   release_completion;

    // A non-posted TLP or completion waits for the posted tail of its
    // function. The final revision waives this barrier here, from the RO and
    // IDO bits and the requester ID of the append, which the base ignores.
    assign append_waits = append_class != CLASS_POSTED && append_behind_posted;

    // A posted head never waits, so its removal needs no barrier check.
    assign release_valid = take_valid && remove_class == CLASS_POSTED;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            released[e] = release_valid && waiting[e] && barrier[e] == check_entry;
        end
        release_nonposted  = |(released & ~waits_completion);
        release_completion = |(released & waits_completion);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= '0;
        end else begin
            waiting <= waiting & ~released;
            if (append_valid) begin
                waiting[append_entry] <= append_waits;
            end
        end
    end

    for (genvar e = 0; e < HDR_ENTRIES; e++) begin : g_barrier
        logic                  barrier_clk;
        logic [ENTRY_BITS-1:0] stored_barrier;
        logic                  stored_completion;

        rxcm_clock_gate u_barrier_gate (
            .clk         (clk),
            .enable      (append_valid && append_entry == ENTRY_BITS'(e)),
            .test_enable (scan_en),
            .gated_clk   (barrier_clk)
        );

        always_ff @(posedge barrier_clk) begin
            stored_barrier    <= append_posted_tail;
            stored_completion <= append_class == CLASS_COMPLETION;
        end

        assign barrier[e]          = stored_barrier;
        assign waits_completion[e] = stored_completion;
    end

    assign check_waiting = waiting[check_entry];

    // -----------------------------------------------------------------
    // Queue state updates
    // -----------------------------------------------------------------

    // The initialization pass is registered here, a cycle behind the other
    // units, because its counter sits at the far end of the bank and it
    // reaches all 3,072 ready and pause bits. The pick starts once the pass
    // has left it.
    logic       init_pass;
    logic [6:0] init_pass_row;
    logic       pick_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_pass <= 1'b1;
        end else begin
            init_pass <= init_valid;
        end
    end

    always_ff @(posedge clk) begin
        init_pass_row <= init_row;
    end

    assign pick_enable = enable && !init_pass;

    // ready: the queue is non-empty and its head does not wait
    logic [BANK_FUNCTIONS-1:0][2:0] ready;
    logic [BANK_FUNCTIONS-1:0][2:0] paused;

    // The removal side is registered and applied a cycle late, which the
    // picks in flight cover. An append that met the removal of its queue's
    // last entry has already set the queue, so that removal is not applied.
    // That case is found from the tail alone, without the append's search.
    logic                  update_valid;
    logic [8:0]            update_func;
    logic [1:0]            update_class;
    logic                  update_own;
    logic                  update_linked;
    logic [ENTRY_BITS-1:0] update_next;
    logic                  update_successor;
    logic                  update_nonposted;
    logic                  update_completion;
    logic                  append_meets_removal;

    assign append_meets_removal = append_valid && !append_tail_fresh && append_tail == check_entry
                               && append_func == remove_func && append_class == remove_class;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= remove_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_func       <= remove_func;
        update_class      <= remove_class;
        update_own        <= !append_meets_removal;
        update_linked     <= remove_linked;
        update_next       <= remove_next;
        update_nonposted  <= release_valid && release_nonposted;
        update_completion <= release_valid && release_completion;
    end

    // The successor cannot be released in the cycle of the removal, so its
    // waiting bit is read here, a cycle later, with the same result.
    assign update_successor = update_linked && !waiting[update_next];

    // head-change port, also used by the initialization pass
    logic       head_valid;
    logic [8:0] head_func;
    logic [2:0] head_mask;
    logic [2:0] head_ready;

    always_comb begin
        head_valid = init_pass || update_valid;
        head_func  = update_func;
        head_mask  = '0;
        head_ready = '0;
        if (init_pass) begin
            head_func = {init_pass_row, 2'b00};
            head_mask = 3'b111;
        end else if (update_valid) begin
            head_mask[update_class]  = update_own;
            head_ready[update_class] = update_successor;
            if (update_class == CLASS_POSTED) begin
                head_mask[CLASS_NONPOSTED]   = update_nonposted;
                head_mask[CLASS_COMPLETION]  = update_completion;
                head_ready[CLASS_NONPOSTED]  = 1'b1;
                head_ready[CLASS_COMPLETION] = 1'b1;
            end
        end
    end

    // pause port, registered at the pins and cleared by the initialization
    // pass. The update reaches the pause bits a cycle after the pins, so
    // that its decode over the 1,536 bits has a cycle of its own: arriving
    // from the top late in the cycle, it missed setup by 115.6 ps into
    // them (bank run 23, clock tree stage).
    logic       pause_valid_q;
    logic [8:0] pause_func_q;
    logic [1:0] pause_class_q;
    logic       pause_set_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pause_valid_q <= 1'b0;
        end else begin
            pause_valid_q <= enable && pause_valid && pause_class != 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        pause_func_q  <= pause_func;
        pause_class_q <= pause_class;
        pause_set_q   <= pause_set;
    end

    logic       hold_valid;
    logic [8:0] hold_func;
    logic [2:0] hold_mask;
    logic       hold_set;

    always_comb begin
        hold_valid = init_pass || pause_valid_q;
        hold_func  = pause_func_q;
        hold_mask  = '0;
        hold_set   = pause_set_q;
        if (init_pass) begin
            hold_func = {init_pass_row, 2'b00};
            hold_mask = 3'b111;
            hold_set  = 1'b0;
        end else begin
            hold_mask[pause_class_q] = 1'b1;
        end
    end

    // function selects, predecoded on bits [8:4] and [3:0]
    logic [31:0] head_high;
    logic [15:0] head_low;
    logic [31:0] hold_high;
    logic [15:0] hold_low;
    logic [31:0] append_high;
    logic [15:0] append_low;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            head_high[i]  = head_valid && head_func[8:4] == 5'(i);
            hold_high[i]  = hold_valid && hold_func[8:4] == 5'(i);
            append_high[i] = append_valid && append_first && append_func[8:4] == 5'(i);
        end
        for (int i = 0; i < 16; i++) begin
            head_low[i]   = head_func[3:2] == 2'(i >> 2) && (init_pass || head_func[1:0] == 2'(i));
            hold_low[i]   = hold_func[3:2] == 2'(i >> 2) && (init_pass || hold_func[1:0] == 2'(i));
            append_low[i] = append_func[3:0] == 4'(i);
        end
    end

    logic [BANK_FUNCTIONS-1:0] append_select;
    logic [BANK_FUNCTIONS-1:0] head_select;
    logic [BANK_FUNCTIONS-1:0] hold_select;
    logic [2:0]                append_mask;

    always_comb begin
        for (int f = 0; f < BANK_FUNCTIONS; f++) begin
            append_select[f] = append_high[f >> 4] && append_low[f & 15];
            head_select[f]   = head_high[f >> 4] && head_low[f & 15];
            hold_select[f]   = hold_high[f >> 4] && hold_low[f & 15];
        end
        append_mask = '0;
        append_mask[append_class] = 1'b1;
    end

    // pause bits after this edge's update
    logic [BANK_FUNCTIONS-1:0][2:0] paused_next;

    always_comb begin
        for (int f = 0; f < BANK_FUNCTIONS; f++) begin
            for (int c = 0; c < 3; c++) begin
                paused_next[f][c] = hold_select[f] && hold_mask[c] ? hold_set : paused[f][c];
            end
        end
    end

    // An append that finds its queue empty sets the head state and wins over
    // a removal of the same queue in the same cycle, which it already saw.
    always_ff @(posedge clk) begin
        for (int f = 0; f < BANK_FUNCTIONS; f++) begin
            for (int c = 0; c < 3; c++) begin
                if (append_select[f] && append_mask[c]) begin
                    ready[f][c] <= !append_waits;
                end else if (head_select[f] && head_mask[c]) begin
                    ready[f][c] <= head_ready[c];
                end
            end
        end
        paused <= paused_next;
    end

    // -----------------------------------------------------------------
    // Picks in flight
    // -----------------------------------------------------------------

    // The ready bits see a removal five picks later, so the pick keeps the
    // last five picks: the pick register (slot 0) and stages M, W, U and V
    // (held slots 0 to 3). A pick is spent when it took the last entry of
    // its queue that a pick could take. That is found in the pick
    // register's cycle from bank_lists' count of the queue's entries, less
    // the one that stage W takes, against the picks of the queue in the
    // pick register and stage M. Stage 2 does not take a queue that a held
    // pick has spent. A spent queue is refilled by an append of it that
    // does not wait, or by a release of its entries, which clears the flag.
    // A pick is alone when its queue was the only eligible queue of its
    // group in stage 2 and no update has made a queue of the group
    // eligible since; a spent pick that is alone clears its group's flag.
    localparam int HELD = 4;

    logic [HELD-1:0] held_valid;
    logic [8:0]      held_func  [HELD];
    logic [1:0]      held_class [HELD];
    logic [HELD-1:0] held_spent;
    logic [HELD-1:0] held_alone;
    logic [HELD-1:0] held_refill;
    logic            pick_alone;
    logic            pick_solo;
    logic            pick_after_last;
    logic            pick_refill;
    logic            pick_again;
    logic            pick_spent;

    // an append of the queue that does not wait, or a release of its
    // entries at stage W
    function automatic logic refilled(input logic [8:0] func, input logic [1:0] class_,
                                      input logic add_valid, input logic [8:0] add_func,
                                      input logic [1:0] add_class, input logic free_nonposted,
                                      input logic free_completion, input logic [8:0] free_func);
        return (add_valid && add_func == func && add_class == class_)
            || (free_func == func && ((class_ == CLASS_NONPOSTED && free_nonposted)
                                      || (class_ == CLASS_COMPLETION && free_completion)));
    endfunction

    logic add_valid;
    logic free_nonposted;
    logic free_completion;

    assign add_valid       = append_valid && !append_waits;
    assign free_nonposted  = release_valid && release_nonposted;
    assign free_completion = release_valid && release_completion;

    // an append that refills a queue of a pick on its way that spent it,
    // or may have (the pick register's, whose count comes late)
    logic add_flight;

    always_comb begin
        add_flight = pick_valid && append_func == pick_func && append_class == pick_class;
        for (int s = 0; s < HELD; s++) begin
            add_flight = add_flight || (held_valid[s] && held_spent[s] && append_func == held_func[s]
                                        && append_class == held_class[s]);
        end
        add_flight = add_valid && add_flight;
    end

    assign pick_refill = refilled(pick_func, pick_class, add_valid, append_func, append_class,
                                  free_nonposted, free_completion, remove_func);

    always_comb begin
        for (int s = 0; s < HELD; s++) begin
            held_refill[s] = refilled(held_func[s], held_class[s], add_valid, append_func, append_class,
                                      free_nonposted, free_completion, remove_func);
        end
    end

    assign pick_again = held_valid[0] && held_func[0] == pick_func && held_class[0] == pick_class;
    assign pick_spent = pick_valid && (pick_again ? !claim_three : !claim_two);

    // Updates that make a queue of a group eligible (stage 1), found in
    // the update's cycle and applied a cycle later (group_risen), when
    // the resume's pick-register match meets that pick's spent flag.
    logic [GROUPS-1:0] group_rise_next;
    logic              resume_rise_next;
    logic              resume_flight;
    logic [GROUPS-1:0] group_rise;
    logic              resume_rise;
    logic              resume_behind;
    logic [3:0]        resume_group;
    logic [GROUPS-1:0] group_risen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= '0;
        end else begin
            held_valid <= {held_valid[HELD-2:0], pick_valid};
        end
    end

    always_ff @(posedge clk) begin
        held_func[0]  <= pick_func;
        held_class[0] <= pick_class;
        held_spent[0] <= pick_spent && !pick_refill;
        held_alone[0] <= pick_alone && !group_risen[pick_func[8:5]];
        for (int s = 1; s < HELD; s++) begin
            held_func[s]  <= held_func[s - 1];
            held_class[s] <= held_class[s - 1];
            held_spent[s] <= held_spent[s - 1] && !held_refill[s - 1];
            held_alone[s] <= held_alone[s - 1] && !group_risen[held_func[s - 1][8:5]];
        end
    end

    // The pick register's pick is alone when it was the only eligible
    // queue of its row, or the only one but the queue of the pick before
    // it, which that pick spent (now the spent flag of stage M).
    assign pick_alone = pick_solo || (pick_after_last && held_spent[0]);

    // groups whose only eligible queue a pick has spent, less those that
    // an update of the last cycle filled, which the alone flags take at
    // this edge; the spent flag of the pick register comes late from
    // bank_lists' count, so its clear is registered on its own and
    // applied after the flags
    logic [GROUPS-1:0] held_clear;
    logic [GROUPS-1:0] pick_clear;
    logic [GROUPS-1:0] pick_cleared;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            pick_clear[g] = pick_valid && !pick_refill && pick_alone && !group_risen[g]
                         && pick_func[8:5] == 4'(g);
            held_clear[g] = 1'b0;
            for (int s = 0; s < HELD; s++) begin
                if (held_valid[s] && held_spent[s] && !held_refill[s] && held_alone[s] && !group_risen[g]
                    && held_func[s][8:5] == 4'(g)) begin
                    held_clear[g] = 1'b1;
                end
            end
        end
    end

    // queue of a pick in flight when it is in the given group, with the
    // group match folded into the class select
    function automatic logic [GROUP_BITS-1:0] flight_queue(input logic valid, input logic [8:0] func,
                                                           input logic [1:0] class_, input logic [3:0] group);
        logic [2:0]            class_hit;
        logic [GROUP_BITS-1:0] onehot;
        class_hit = '0;
        class_hit[class_] = valid && func[8:5] == group;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            onehot[3 * j +: 3] = func[4:0] == 5'(j) ? class_hit : 3'b000;
        end
        return onehot;
    endfunction

    // -----------------------------------------------------------------
    // Stage 1: window of two groups
    // -----------------------------------------------------------------

    // Stage 2 picks from the group of the last pick (near) and the first
    // group after it with an eligible queue (far), which is the near group
    // again when no other has one. The pick being made in stage 2 moves
    // the window to the far group, so both successors are found here and
    // the choice between them comes from stage 2 as a late select. The
    // groups above each window group come from a prefix OR of its one-hot
    // select, not a shift by its index, because synthesis shares two
    // shifters behind one multiplexer and puts that select ahead of them.
    //
    // The search reads registered group flags, not the OR of the ready
    // bits, which took a third of the cycle ahead of it. The eligible bits
    // take the pause bits after this edge's update, and a flag is the
    // group's OR of them from the last cycle, less the groups whose only
    // eligible queues picks have spent. A group in which an append that
    // does not wait filled an empty queue at the last edge joins at once
    // when it holds no paused queue and no pause addresses it, so that an
    // idle function's TLP is picked without delay. Other appends, releases
    // and resumes join a cycle later through the OR. No port input can
    // therefore raise the flag of a group without an eligible queue, and
    // only an update that makes a queue of the group eligible keeps a
    // spent pick's clear. A flag can still show a group without a queue
    // that a pick can take for a short time: for a cycle when the pick
    // two cycles before spent its last one or a pause took it, and while
    // picks are on their way when a pause took the queue that kept a spent
    // pick from being alone. Such a far group comes with an empty row,
    // which costs one slot and no turn (stage 2), once for each such
    // pick or pause.
    logic [GROUPS-1:0][GROUP_BITS-1:0] eligible;
    logic [GROUPS-1:0][GROUP_BITS-1:0] paused_grouped;
    logic [GROUPS-1:0]                 group_paused;
    logic [GROUPS-1:0]                 group_pausing;
    logic [GROUPS-1:0]                 group_start_next;
    logic [GROUPS-1:0]                 group_started;
    logic [GROUPS-1:0]                 group_request;
    logic [GROUPS-1:0]                 group_flag;
    logic [GROUPS-1:0]                 group_search;
    logic                              group_select;
    logic                              moved;
    logic                              skip;

    logic [GROUPS-1:0]                 near_onehot;
    logic [3:0]                        near_index;
    logic [GROUPS-1:0]                 far_onehot;
    logic [3:0]                        far_index;
    logic [31:0]                       after_near;
    logic [31:0]                       after_far;
    logic [GROUPS-1:0]                 next_near_onehot;
    logic [3:0]                        next_near_index;
    logic [GROUPS-1:0]                 next_far_onehot;
    logic [3:0]                        next_far_index;

    logic                              stage_valid;
    logic [GROUP_BITS-1:0]             stage_near;
    logic [GROUP_BITS-1:0]             stage_far;
    logic                              next_others;
    logic                              stage_others;

    assign eligible       = ready & ~paused_next;
    assign paused_grouped = paused;

    // Updates that make a queue eligible that the rows do not show yet,
    // which keep a spent pick from clearing its group's flag: an append
    // that does not wait to an empty queue, or to a queue that a pick on
    // its way spent, when the queue is not paused after this edge; a
    // release of waiting entries into a queue that is not paused after
    // this edge; a resume of a paused queue that holds an entry that no
    // pick on its way has spent. Each reads the bits of the queue that it
    // addresses, so that no other update keeps a clear, however long it
    // lasts: an append to a queue that is neither empty nor spent, or to a
    // paused queue, a release into a paused queue, a resume of a queue
    // that is not paused, is empty or is spent, a pause, or a removal of
    // the queue's own head. The join of an append at once needs a group
    // without paused queues that no pause addresses in this cycle or the
    // next.
    //
    // The reads cross the 1,536 bits, so their result is registered and
    // applied a cycle later (group_risen): to the alone flags at the next
    // edge, and until then to the clears and to stage 2's alone test.
    // The pick register's spent flag, which comes late, is taken then
    // from held slot 0. The reads take the pause bits before this edge's
    // update and match the update against the addressed queue, and the
    // resume's read has a decode of its own, so that neither passes
    // through the update's decode over the 1,536 bits.
    logic       append_open;
    logic       release_open;
    logic       resume_spent;
    logic       resume_fills;
    logic       resume_held;
    logic [2:0] append_row;
    logic [2:0] update_row;
    logic [2:0] resume_mask;
    logic [31:0] resume_high;
    logic [15:0] resume_low;

    always_comb begin
        append_row = paused[append_func];
        update_row = paused[update_func];
        for (int c = 0; c < 3; c++) begin
            if (pause_valid_q && pause_func_q == append_func && pause_class_q == 2'(c)) begin
                append_row[c] = pause_set_q;
            end
            if (pause_valid_q && pause_func_q == update_func && pause_class_q == 2'(c)) begin
                update_row[c] = pause_set_q;
            end
        end
        append_open  = (append_row & append_mask) == '0;
        release_open = (update_nonposted && !update_row[CLASS_NONPOSTED])
                    || (update_completion && !update_row[CLASS_COMPLETION]);

        resume_mask = '0;
        resume_mask[pause_class_q] = 1'b1;
        for (int i = 0; i < 32; i++) begin
            resume_high[i] = pause_func_q[8:4] == 5'(i);
        end
        for (int i = 0; i < 16; i++) begin
            resume_low[i] = pause_func_q[3:0] == 4'(i);
        end
        resume_held = 1'b0;
        for (int f = 0; f < BANK_FUNCTIONS; f++) begin
            resume_held = resume_held
                        | (resume_high[f >> 4] && resume_low[f & 15] && (paused[f] & ready[f] & resume_mask) != '0);
        end
        resume_spent = 1'b0;
        for (int s = 0; s < HELD; s++) begin
            resume_spent = resume_spent || (held_valid[s] && held_spent[s] && held_func[s] == pause_func_q
                                            && held_class[s] == pause_class_q);
        end
        resume_fills     = resume_held && !resume_spent;
        resume_rise_next = pause_valid_q && !init_pass && !pause_set_q && resume_fills;
        resume_flight    = pick_valid && pick_func == pause_func_q && pick_class == pause_class_q;
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_request[g]    = |eligible[g];
            group_paused[g]     = |paused_grouped[g];
            group_pausing[g]    = pause_valid_q && !init_pass && hold_set && hold_func[8:5] == 4'(g);
            group_start_next[g] = append_valid && append_first && !append_waits && !group_paused[g]
                               && !group_pausing[g] && append_func[8:5] == 4'(g);
            group_rise_next[g]  = (add_valid && (append_first || add_flight) && append_open
                                   && append_func[8:5] == 4'(g))
                               || (update_valid && !init_pass && update_class == CLASS_POSTED && release_open
                                   && update_func[8:5] == 4'(g));
        end
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_risen[g] = group_rise[g]
                          || (resume_rise && resume_group == 4'(g) && !(resume_behind && held_spent[0]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_flag   <= '0;
            group_rise   <= '0;
            resume_rise  <= 1'b0;
            group_started <= '0;
            pick_cleared <= '0;
        end else begin
            group_flag   <= group_request & ~held_clear;
            group_rise   <= group_rise_next;
            resume_rise  <= resume_rise_next;
            group_started <= group_start_next;
            pick_cleared <= pick_clear & {GROUPS{pick_spent}};
        end
    end

    always_ff @(posedge clk) begin
        resume_behind <= resume_flight;
        resume_group  <= hold_func[8:5];
    end

    assign group_search = (group_flag & ~pick_cleared) | (group_started & ~group_pausing);

    // Select only when the delivery side can take this pick and the one in
    // stage 2, so that stage 2 never has to hold.
    assign group_select = pick_enable && group_request != '0 && credit > {2'b00, stage_valid};

    assign after_near = first_after({16'h0000, group_search}, above_lowest({16'h0000, near_onehot}));
    assign after_far  = first_after({16'h0000, group_search}, above_lowest({16'h0000, far_onehot}));

    // A pick from the far group moves the window on to it. A select whose
    // far row came empty keeps the near group and takes the group after the
    // far one as the next far group. Stage 2 is told whether the search
    // holds a group outside the window that it registers.
    assign next_near_onehot = moved ? far_onehot : near_onehot;
    assign next_near_index  = moved ? far_index : near_index;
    assign next_far_onehot  = moved || skip ? after_far[GROUPS-1:0] : after_near[GROUPS-1:0];
    assign next_far_index   = moved || skip ? 4'(encode(after_far)) : 4'(encode(after_near));

    // whether the search holds a group outside the next window
    assign next_others = moved ? |(group_search & ~far_onehot & ~after_far[GROUPS-1:0])
                       : skip  ? |(group_search & ~near_onehot & ~after_far[GROUPS-1:0])
                       :         |(group_search & ~near_onehot & ~after_near[GROUPS-1:0]);

    // AND-OR select on the one-hot groups, which skips the encoder
    logic [GROUP_BITS-1:0] near_row;
    logic [GROUP_BITS-1:0] far_row;

    always_comb begin
        near_row = '0;
        far_row  = '0;
        for (int g = 0; g < GROUPS; g++) begin
            near_row = near_row | (eligible[g] & {GROUP_BITS{next_near_onehot[g]}});
            far_row  = far_row | (eligible[g] & {GROUP_BITS{next_far_onehot[g]}});
        end
    end

    // After a core reset the window stands on the last group, so the first
    // pick is the lowest eligible function.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            stage_others <= 1'b0;
            near_onehot <= GROUPS'(1) << (GROUPS - 1);
            near_index  <= 4'd15;
            far_onehot  <= GROUPS'(1) << (GROUPS - 1);
            far_index   <= 4'd15;
        end else begin
            stage_valid  <= group_select;
            stage_others <= next_others;
            near_onehot <= next_near_onehot;
            near_index  <= next_near_index;
            far_onehot  <= next_far_onehot;
            far_index   <= next_far_index;
        end
    end

    always_ff @(posedge clk) begin
        stage_near <= near_row;
        stage_far  <= far_row;
    end

    // -----------------------------------------------------------------
    // Stage 2: function and class round robin
    // -----------------------------------------------------------------

    // queues of the window that a held pick has spent
    logic [GROUP_BITS-1:0] near_spent;
    logic [GROUP_BITS-1:0] far_spent;
    logic [GROUP_BITS-1:0] near_live;
    logic [GROUP_BITS-1:0] far_live;

    always_comb begin
        near_spent = '0;
        far_spent  = '0;
        for (int s = 0; s < HELD; s++) begin
            near_spent = near_spent
                       | flight_queue(held_valid[s] && held_spent[s], held_func[s], held_class[s], near_index);
            far_spent  = far_spent
                       | flight_queue(held_valid[s] && held_spent[s], held_func[s], held_class[s], far_index);
        end
    end

    assign near_live = stage_near & ~near_spent;
    assign far_live  = stage_far & ~far_spent;

    logic [31:0]           member_above;
    logic [1:0]            class_last [GROUPS];
    logic [31:0]           near_request;
    logic [31:0]           far_request;
    logic [31:0]           near_above;
    logic                  stay;
    logic                  far_any;
    logic                  near_any;
    logic                  use_near;
    logic [31:0]           near_onehot_pick;
    logic [31:0]           far_onehot_pick;
    logic [31:0]           function_onehot;
    logic [4:0]            function_index;
    logic                  picked;
    logic [3:0]            pick_group;
    logic [1:0]            class_choice;

    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            near_request[j] = |near_live[3 * j +: 3];
            far_request[j]  = |far_live[3 * j +: 3];
        end
    end

    // The first function after the last pick is above it in the near group,
    // or else the lowest one of the far group. When the far group's row is
    // empty, its flag showed no queue that a pick can take. If the search
    // held no other group, the first function after the last pick is then
    // the near group's lowest, which is taken. Otherwise it lies beyond the
    // far group: no pick is made, the last pick stands, and the window
    // moves on past the far group, so that the flag costs one slot and no
    // turn. The last pick is held as the mask of the functions above it,
    // so that stay and moved, the late select of stage 1, take no shifter.
    assign near_above       = near_request & member_above;
    assign stay             = near_above != '0;
    assign far_any          = far_request != '0;
    assign near_any         = near_request != '0;
    assign use_near         = stay || !far_any;
    assign near_onehot_pick = first_after(near_request, member_above);
    assign far_onehot_pick  = lowest(far_request);
    assign function_onehot  = use_near ? near_onehot_pick : far_onehot_pick;
    assign function_index   = encode(function_onehot);
    assign pick_group       = use_near ? near_index : far_index;
    assign moved            = stage_valid && !stay && (far_any || !near_any);
    assign skip             = stage_valid && !stay && !far_any && near_any;
    assign picked           = stage_valid && (stay || far_any || (near_any && !stage_others));

    // queue of the pick register in each group of the window
    logic [GROUP_BITS-1:0] near_last;
    logic [GROUP_BITS-1:0] far_last;

    assign near_last = flight_queue(pick_valid, pick_func, pick_class, near_index);
    assign far_last  = flight_queue(pick_valid, pick_func, pick_class, far_index);

    // class of every function of the window, chosen before the function
    function automatic logic [1:0] next_class(input logic [2:0] request, input logic [1:0] after);
        case (after)
            2'd0:    return request[1] ? 2'd1 : request[2] ? 2'd2 : 2'd0;
            2'd1:    return request[2] ? 2'd2 : request[0] ? 2'd0 : 2'd1;
            default: return request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;
        endcase
    endfunction

    logic [1:0]                 near_class_last;
    logic [1:0]                 far_class_last;
    logic [GROUP_SIZE-1:0][1:0] near_class;
    logic [GROUP_SIZE-1:0][1:0] far_class;
    logic [1:0]                 near_class_choice;
    logic [1:0]                 far_class_choice;

    // The class pointers are read through the one-hot group selects. Two
    // indexed reads would be shared by synthesis behind stay, which puts
    // the function choice ahead of the class choice.
    always_comb begin
        near_class_last = '0;
        far_class_last  = '0;
        for (int g = 0; g < GROUPS; g++) begin
            near_class_last = near_class_last | (near_onehot[g] ? class_last[g] : 2'd0);
            far_class_last  = far_class_last | (far_onehot[g] ? class_last[g] : 2'd0);
        end
    end

    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            near_class[j] = next_class(near_live[3 * j +: 3], near_class_last);
            far_class[j]  = next_class(far_live[3 * j +: 3], far_class_last);
        end
        near_class_choice = '0;
        far_class_choice  = '0;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            near_class_choice = near_class_choice | (near_onehot_pick[j] ? near_class[j] : 2'd0);
            far_class_choice  = far_class_choice | (far_onehot_pick[j] ? far_class[j] : 2'd0);
        end
        class_choice = use_near ? near_class_choice : far_class_choice;
    end

    // The pick is alone when no other queue of its row is eligible (solo),
    // or when the only other one is the queue of the pick register
    // (after last), which counts once that pick is known to have spent
    // it; and when no update of the last cycle made a queue of its group
    // eligible, which the row may not show (an update of this cycle
    // reaches the pick in the pick register, through group_risen). Both
    // are found from the row alone, ahead of the pick: a row whose
    // eligible queues are one holds only the queue picked from it.
    function automatic logic single(input logic [GROUP_BITS-1:0] row);
        logic [31:0] request;
        logic [2:0]  classes;
        request = '0;
        classes = '0;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            request[j] = |row[3 * j +: 3];
            classes    = classes | row[3 * j +: 3];
        end
        return (request & (request - 32'd1)) == '0 && (classes & (classes - 3'd1)) == '0;
    endfunction

    logic near_rise;
    logic far_rise;
    logic near_solo;
    logic far_solo;
    logic near_after_last;
    logic far_after_last;

    assign near_rise       = group_risen[near_index];
    assign far_rise        = group_risen[far_index];
    assign near_solo       = single(near_live) && !near_rise;
    assign far_solo        = single(far_live) && !far_rise;
    assign near_after_last = single(near_live & ~near_last) && !near_rise;
    assign far_after_last  = single(far_live & ~far_last) && !far_rise;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid   <= 1'b0;
            member_above <= '0;
            for (int g = 0; g < GROUPS; g++) begin
                class_last[g] <= 2'd2;
            end
        end else begin
            pick_valid <= picked;
            if (stage_valid) begin
                member_above <= stay ? above_lowest(near_above)
                              : far_any || !near_any ? above_lowest(far_request)
                              : stage_others ? member_above
                              : above_lowest(near_request);
            end
            if (picked) begin
                class_last[pick_group] <= class_choice;
            end
        end
    end

    always_ff @(posedge clk) begin
        pick_func  <= {pick_group, function_index};
        pick_class <= class_choice;
        pick_solo       <= use_near ? near_solo : far_solo;
        pick_after_last <= use_near ? near_after_last : far_after_last;
    end

endmodule
