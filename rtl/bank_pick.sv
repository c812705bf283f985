// ---------------------------------------------------------------------
// bank_pick.sv
// Queue eligibility, ordering barriers and round-robin pick
// ---------------------------------------------------------------------

module bank_pick
    import rxcm_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  enable,
    input  logic                  scan_en,

    // initialization pass
    input  logic                  init_valid,
    input  logic [6:0]            init_row,

    // append at commit
    input  logic                  append_valid,
    input  logic [ENTRY_BITS-1:0] append_entry,
    input  logic [8:0]            append_func,
    input  logic [1:0]            append_class,
    input  logic                  append_first,
    input  logic                  append_behind_posted,
    input  logic [ENTRY_BITS-1:0] append_posted_tail,
    input  logic                  append_relaxed,
    input  logic                  append_id_ordering,
    input  logic [15:0]           append_requester,

    // removal of a head
    input  logic                  remove_valid,
    input  logic [ENTRY_BITS-1:0] remove_entry,
    input  logic [8:0]            remove_func,
    input  logic [1:0]            remove_class,
    input  logic                  remove_linked,
    input  logic [ENTRY_BITS-1:0] remove_next,

    // barrier check of a head before removal
    input  logic [ENTRY_BITS-1:0] check_entry,
    output logic                  check_waiting,

    // pause updates
    input  logic                  pause_valid,
    input  logic [8:0]            pause_func,
    input  logic [1:0]            pause_class,
    input  logic                  pause_set,

    // room for picks downstream
    input  logic [2:0]            credit,

    // pick
    output logic                  pick_valid,
    output logic [8:0]            pick_func,
    output logic [1:0]            pick_class
);

    localparam int GROUPS     = 16;
    localparam int GROUP_SIZE = 32;
    localparam int GROUP_BITS = GROUP_SIZE * 3;

    // -----------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------

    // lowest set bit, with a log-depth prefix OR instead of a carry chain
    function automatic logic [31:0] lowest(input logic [31:0] request);
        logic [31:0] below;
        below = request << 1;
        below = below | (below << 1);
        below = below | (below << 2);
        below = below | (below << 4);
        below = below | (below << 8);
        below = below | (below << 16);
        return request & ~below;
    endfunction

    // first request after the last one granted, wrapping
    function automatic logic [31:0] first_after(input logic [31:0] request, input logic [4:0] last);
        logic [31:0] upper;
        upper = request & (32'hFFFF_FFFE << last);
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

    logic [HDR_ENTRIES-1:0] waiting;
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

    assign release_valid = remove_valid && remove_class == CLASS_POSTED;

    always_comb begin
        for (int e = 0; e < HDR_ENTRIES; e++) begin
            released[e] = release_valid && waiting[e] && barrier[e] == remove_entry;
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

    // ready: the queue is non-empty and its head does not wait
    logic [BANK_FUNCTIONS-1:0][2:0] ready;
    logic [BANK_FUNCTIONS-1:0][2:0] paused;

    // head-change port, also used by the initialization pass
    logic       head_valid;
    logic [8:0] head_func;
    logic [2:0] head_mask;
    logic [2:0] head_ready;
    logic       successor_ready;

    assign successor_ready = remove_linked && !waiting[remove_next];

    always_comb begin
        head_valid = init_valid || remove_valid;
        head_func  = remove_func;
        head_mask  = '0;
        head_ready = '0;
        if (init_valid) begin
            head_func = {init_row, 2'b00};
            head_mask = 3'b111;
        end else if (remove_valid) begin
            head_mask[remove_class]  = 1'b1;
            head_ready[remove_class] = successor_ready;
            if (release_valid) begin
                head_mask[CLASS_NONPOSTED]  = release_nonposted;
                head_mask[CLASS_COMPLETION] = release_completion;
                head_ready[CLASS_NONPOSTED]  = 1'b1;
                head_ready[CLASS_COMPLETION] = 1'b1;
            end
        end
    end

    // pause port, cleared by the initialization pass
    logic       hold_valid;
    logic [8:0] hold_func;
    logic [2:0] hold_mask;
    logic       hold_set;

    always_comb begin
        hold_valid = init_valid || (enable && pause_valid && pause_class != 2'd3);
        hold_func  = pause_func;
        hold_mask  = '0;
        hold_set   = pause_set;
        if (init_valid) begin
            hold_func = {init_row, 2'b00};
            hold_mask = 3'b111;
            hold_set  = 1'b0;
        end else begin
            hold_mask[pause_class] = 1'b1;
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
            head_high[i]   = head_valid && head_func[8:4] == 5'(i);
            hold_high[i]   = hold_valid && hold_func[8:4] == 5'(i);
            append_high[i] = append_valid && append_first && append_func[8:4] == 5'(i);
        end
        for (int i = 0; i < 16; i++) begin
            head_low[i]   = head_func[3:2] == 2'(i >> 2) && (init_valid || head_func[1:0] == 2'(i));
            hold_low[i]   = hold_func[3:2] == 2'(i >> 2) && (init_valid || hold_func[1:0] == 2'(i));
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
                if (hold_select[f] && hold_mask[c]) begin
                    paused[f][c] <= hold_set;
                end
            end
        end
    end

    // -----------------------------------------------------------------
    // Picks in flight
    // -----------------------------------------------------------------

    // The ready bits see a removal only three cycles after the pick, so a
    // queue stays eligible while up to four of its picks are on their way.
    // Such a queue can be picked again, but stage M or W drops the pick when
    // the queue has no further head or its head waits. Queues and groups
    // without a pick in flight go first, so a slot is lost only when nothing
    // else is eligible.
    logic       flight_m_valid;
    logic [8:0] flight_m_func;
    logic [1:0] flight_m_class;
    logic       flight_w_valid;
    logic [8:0] flight_w_func;
    logic [1:0] flight_w_class;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight_m_valid <= 1'b0;
            flight_w_valid <= 1'b0;
        end else begin
            flight_m_valid <= pick_valid;
            flight_w_valid <= flight_m_valid;
        end
    end

    always_ff @(posedge clk) begin
        flight_m_func  <= pick_func;
        flight_m_class <= pick_class;
        flight_w_func  <= flight_m_func;
        flight_w_class <= flight_m_class;
    end

    function automatic logic [GROUP_BITS-1:0] queue_onehot(input logic [4:0] member, input logic [1:0] class_);
        logic [GROUP_BITS-1:0] onehot;
        onehot = '0;
        onehot[3 * 7'(member) + 7'(class_)] = 1'b1;
        return onehot;
    endfunction

    // -----------------------------------------------------------------
    // Stage 1: group round robin
    // -----------------------------------------------------------------

    logic [GROUPS-1:0][GROUP_BITS-1:0] eligible;
    logic [GROUPS-1:0]                 group_request;
    logic [GROUPS-1:0]                 group_busy;
    logic [GROUPS-1:0]                 group_fresh;
    logic [31:0]                       group_onehot;
    logic [3:0]                        group_index;
    logic [3:0]                        group_last;
    logic                              group_select;

    logic                              stage_valid;
    logic [3:0]                        stage_group;
    logic                              stage_repeat;
    logic [GROUP_BITS-1:0]             stage_eligible;
    logic [GROUP_BITS-1:0]             stage_fresh;

    assign eligible = ready & ~paused;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_request[g] = |eligible[g];
        end
        group_busy = '0;
        if (stage_valid) begin
            group_busy[stage_group] = 1'b1;
        end
        if (pick_valid) begin
            group_busy[pick_func[8:5]] = 1'b1;
        end
        if (flight_m_valid) begin
            group_busy[flight_m_func[8:5]] = 1'b1;
        end
        if (flight_w_valid) begin
            group_busy[flight_w_func[8:5]] = 1'b1;
        end
        group_fresh = group_request & ~group_busy;
    end

    // Select only when the delivery side can take this pick and the one in
    // stage 2, so that stage 2 never has to hold.
    assign group_select = enable && group_request != '0 && credit > {2'b00, stage_valid};
    assign group_onehot = group_fresh != '0 ? first_after({16'h0000, group_fresh}, {1'b0, group_last})
                                            : first_after({16'h0000, group_request}, {1'b0, group_last});
    assign group_index  = 4'(encode(group_onehot));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            group_last  <= 4'd15;
        end else begin
            stage_valid <= group_select;
            if (group_select) begin
                group_last <= group_index;
            end
        end
    end

    // binary mux tree on the group number
    logic [7:0][GROUP_BITS-1:0] half_row;
    logic [3:0][GROUP_BITS-1:0] quarter_row;
    logic [1:0][GROUP_BITS-1:0] eighth_row;
    logic [GROUP_BITS-1:0]      group_row;
    logic [GROUP_BITS-1:0]      flight_row;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            half_row[k] = group_index[3] ? eligible[k + 8] : eligible[k];
        end
        for (int k = 0; k < 4; k++) begin
            quarter_row[k] = group_index[2] ? half_row[k + 4] : half_row[k];
        end
        for (int k = 0; k < 2; k++) begin
            eighth_row[k] = group_index[1] ? quarter_row[k + 2] : quarter_row[k];
        end
        group_row = group_index[0] ? eighth_row[1] : eighth_row[0];

        // the pick being made in stage 2 is masked there
        flight_row = '0;
        if (pick_valid && pick_func[8:5] == group_index) begin
            flight_row = flight_row | queue_onehot(pick_func[4:0], pick_class);
        end
        if (flight_m_valid && flight_m_func[8:5] == group_index) begin
            flight_row = flight_row | queue_onehot(flight_m_func[4:0], flight_m_class);
        end
        if (flight_w_valid && flight_w_func[8:5] == group_index) begin
            flight_row = flight_row | queue_onehot(flight_w_func[4:0], flight_w_class);
        end
    end

    always_ff @(posedge clk) begin
        stage_group    <= group_index;
        stage_repeat   <= stage_valid && stage_group == group_index;
        stage_eligible <= group_row;
        stage_fresh    <= group_row & ~flight_row;
    end

    // -----------------------------------------------------------------
    // Stage 2: function and class round robin
    // -----------------------------------------------------------------

    logic [4:0]                 function_last [GROUPS];
    logic [1:0]                 class_last    [GROUPS];
    logic [GROUP_BITS-1:0]      fresh;
    logic [31:0]                function_request;
    logic [31:0]                fresh_request;
    logic                       use_fresh;
    logic [31:0]                function_onehot;
    logic [4:0]                 function_index;
    logic [1:0]                 class_after;
    logic [1:0]                 class_choice;

    // the previous pick, when it came from this group, is in the pick register
    assign fresh = stage_repeat ? stage_fresh & ~queue_onehot(pick_func[4:0], pick_class) : stage_fresh;

    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            function_request[j] = |stage_eligible[3 * j +: 3];
            fresh_request[j]    = |fresh[3 * j +: 3];
        end
    end

    assign use_fresh       = fresh_request != '0;
    assign function_onehot = use_fresh ? first_after(fresh_request, function_last[stage_group])
                                       : first_after(function_request, function_last[stage_group]);
    assign function_index  = encode(function_onehot);

    // class of every function of the group, chosen before the function
    function automatic logic [1:0] next_class(input logic [2:0] request, input logic [1:0] after);
        case (after)
            2'd0:    return request[1] ? 2'd1 : request[2] ? 2'd2 : 2'd0;
            2'd1:    return request[2] ? 2'd2 : request[0] ? 2'd0 : 2'd1;
            default: return request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;
        endcase
    endfunction

    logic [GROUP_SIZE-1:0][1:0] function_class;

    assign class_after = class_last[stage_group];

    always_comb begin
        for (int j = 0; j < GROUP_SIZE; j++) begin
            function_class[j] = use_fresh ? next_class(fresh[3 * j +: 3], class_after)
                                          : next_class(stage_eligible[3 * j +: 3], class_after);
        end
        class_choice = '0;
        for (int j = 0; j < GROUP_SIZE; j++) begin
            if (function_onehot[j]) begin
                class_choice = class_choice | function_class[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            for (int g = 0; g < GROUPS; g++) begin
                function_last[g] <= 5'd31;
                class_last[g]    <= 2'd2;
            end
        end else begin
            pick_valid <= stage_valid;
            if (stage_valid) begin
                function_last[stage_group] <= function_index;
                class_last[stage_group]    <= class_choice;
            end
        end
    end

    always_ff @(posedge clk) begin
        pick_func  <= {stage_group, function_index};
        pick_class <= class_choice;
    end

endmodule
