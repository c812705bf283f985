// ---------------------------------------------------------------------
// bank_deliver.sv
// Head lookup, removal, header and payload readout
// ---------------------------------------------------------------------

module bank_deliver
    import rxcm_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // initialization pass
    input  logic                  init_valid,
    input  logic [6:0]            init_row,

    // pick
    input  logic                  pick_valid,
    input  logic [8:0]            pick_func,
    input  logic [1:0]            pick_class,
    output logic [2:0]            credit,

    // head search of the queue picked a cycle before
    input  logic                  search_found,
    input  logic [ENTRY_BITS-1:0] search_entry,

    // removal
    output logic                  take_valid,
    output logic [ENTRY_BITS-1:0] check_entry,
    input  logic                  check_waiting,
    output logic                  remove_valid,
    output logic [8:0]            remove_func,
    output logic [1:0]            remove_class,
    input  logic                  remove_linked,
    input  logic [ENTRY_BITS-1:0] remove_next,
    input  logic [1:0]            remove_charge,

    // header and payload reads
    output logic                  header_read_valid,
    output logic [ENTRY_BITS-1:0] header_read_entry,
    input  logic [191:0]          header_read_data,
    output logic                  payload_read_valid,
    output logic [ROW_BITS-1:0]   payload_read_row,
    output logic [ROW_BITS-1:0]   payload_link_row,
    input  logic [ROW_BITS-1:0]   payload_link_next,
    output logic                  payload_link_free,
    output logic                  payload_last_free,
    input  logic [255:0]          payload_read_data,

    // delivery
    output logic                  entry_free_valid,
    output logic [ENTRY_BITS-1:0] entry_free_entry,
    output logic                  total_write_valid,
    output logic [8:0]            total_write_func,
    output logic                  total_write_nonposted,
    output logic [7:0]            total_write_value,
    output logic                  total_next_valid,
    output logic [8:0]            total_next_func,
    output logic                  pool_release_valid,
    output logic                  pool_release_nonposted,
    output logic                  delivery_valid,
    output logic                  delivery_nonposted,
    output logic [4:0]            delivery_data,
    output logic                  cpl_free_valid,
    output logic [3:0]            cpl_free_rows,
    output logic                  busy,

    // TLP stream out
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic                  out_sop,
    output logic                  out_eop,
    output logic [255:0]          out_data,
    output logic [7:0]            out_dwen,
    output logic [8:0]            out_func
);

    localparam logic [1:0] CHARGE_POOL   = 2'd2;
    localparam logic [1:0] CHARGE_WINDOW = 2'd3;

    localparam int DESCRIPTORS = 5;

    // -----------------------------------------------------------------
    // Dequeue memories
    // -----------------------------------------------------------------

    // Word of a function: [7:0] posted head {valid, entry}, [15:8] posted
    // delivered total, [23:16] and [31:24] the same for non-posted, [39:32]
    // completion head. Memory k holds bits [16k+15:16k] in lane func[1:0].
    logic [3:0][63:0] dequeue_read;
    logic             back_valid;
    logic [8:0]       back_func;
    logic [63:0]      back_word;

    for (genvar m = 0; m < 4; m++) begin : g_dequeue
        rxcm_ram_128x64 u_dequeue (
            .clk           (clk),
            .read_enable   (pick_valid),
            .read_address  (pick_func[8:2]),
            .read_data     (dequeue_read[m]),
            .write_enable  (init_valid || back_valid),
            .write_address (init_valid ? init_row : back_func[8:2]),
            .write_data    (init_valid ? 64'd0 : {4{back_word[16 * m +: 16]}}),
            .write_mask    (init_valid ? {64{1'b1}} : 64'(16'hFFFF) << (16 * back_func[1:0]))
        );
    end

    // -----------------------------------------------------------------
    // Stage M: head of the picked queue
    // -----------------------------------------------------------------

    logic        head_valid;
    logic [8:0]  head_func;
    logic [1:0]  head_class;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        head_func  <= pick_func;
        head_class <= pick_class;
    end

    logic                  older_valid;
    logic [8:0]            older_func;
    logic [63:0]           older_word;
    logic                  remove_word_valid;
    logic [63:0]           removed_word;

    logic [63:0]           head_word;
    logic [7:0]            head_field;
    logic                  head_found;
    logic [ENTRY_BITS-1:0] head_entry;

    // Forward the three removals whose writes the read missed, the one in
    // stage W this cycle first.
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            head_word[16 * m +: 16] = dequeue_read[m][16 * head_func[1:0] +: 16];
        end
        if (remove_word_valid && remove_func == head_func) begin
            head_word = removed_word;
        end else if (back_valid && back_func == head_func) begin
            head_word = back_word;
        end else if (older_valid && older_func == head_func) begin
            head_word = older_word;
        end
    end

    // A queue that was empty when last served has no head in its word. Its
    // head is the entry appended with the first flag, which bank_lists
    // searches among the entries of the queue that it matched with the pick
    // register in the cycle before.
    assign head_field   = head_word[16 * head_class +: 8];
    assign head_found   = head_field[7] || search_found;
    assign head_entry   = head_field[7] ? head_field[ENTRY_BITS-1:0] : search_entry;

    // -----------------------------------------------------------------
    // Stage W: removal
    // -----------------------------------------------------------------

    logic [8:0]            take_func;
    logic [1:0]            take_class;
    logic [ENTRY_BITS-1:0] take_entry;
    logic [63:0]           take_word;

    // A pick made while an earlier removal of its queue was still on its way
    // can find the queue empty. It is dropped here and costs one slot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
        end else begin
            take_valid <= head_valid && head_found;
        end
    end

    always_ff @(posedge clk) begin
        take_func  <= head_func;
        take_class <= head_class;
        take_entry <= head_entry;
        take_word  <= head_word;
    end

    logic [7:0] delivered;

    assign check_entry  = take_entry;
    assign remove_valid = take_valid && !check_waiting;
    assign remove_func  = take_func;
    assign remove_class = take_class;
    assign delivered    = take_word[16 * take_class + 8 +: 8] + 8'd1;

    // The word is rebuilt from its fields, so the unused bits are written as
    // zero and carry no forwarding flops.
    logic [7:0] removed_head;

    assign removed_head = remove_linked ? 8'(remove_next) | 8'h80 : 8'h00;

    // Fixed ranges in place of a variable part-select on the left: Yosys
    // writes that as a negative shift, which Verilator 5.046 reads as zero.
    always_comb begin
        removed_word = '0;
        removed_word[39:0] = take_word[39:0];
        case (take_class)
            CLASS_POSTED: begin
                removed_word[7:0]  = removed_head;
                removed_word[15:8] = delivered;
            end
            CLASS_NONPOSTED: begin
                removed_word[23:16] = removed_head;
                removed_word[31:24] = delivered;
            end
            default: begin
                removed_word[39:32] = removed_head;
            end
        endcase
    end

    assign remove_word_valid = remove_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            back_valid  <= 1'b0;
            older_valid <= 1'b0;
        end else begin
            back_valid  <= remove_valid;
            older_valid <= back_valid;
        end
    end

    always_ff @(posedge clk) begin
        back_func  <= take_func;
        back_word  <= removed_word;
        older_func <= back_func;
        older_word <= back_word;
    end

    // -----------------------------------------------------------------
    // Descriptor queue
    // -----------------------------------------------------------------

    typedef struct packed {
        logic [ENTRY_BITS-1:0] entry;
        logic [8:0]            func;
        logic [1:0]            class_;
        logic [1:0]            charge;
        logic [7:0]            delivered;
    } descriptor_t;

    descriptor_t removed;
    descriptor_t queue [DESCRIPTORS];
    descriptor_t queue_head;
    descriptor_t issue;
    logic [2:0]  queue_read;
    logic [2:0]  queue_write;
    logic [2:0]  queue_count;
    logic        issue_valid;
    logic        header_slot_free;
    logic        push;
    logic        pop;

    assign removed.entry     = take_entry;
    assign removed.func      = take_func;
    assign removed.class_    = take_class;
    assign removed.charge    = remove_charge;
    assign removed.delivered = delivered;

    assign queue_head  = queue[queue_read];
    assign issue_valid = queue_count != '0 || remove_valid;
    assign issue       = queue_count != '0 ? queue_head : removed;

    assign pop  = header_slot_free && queue_count != '0;
    assign push = remove_valid && !(header_slot_free && queue_count == '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_read  <= '0;
            queue_write <= '0;
            queue_count <= '0;
        end else begin
            if (pop) begin
                queue_read <= queue_read == 3'(DESCRIPTORS - 1) ? '0 : queue_read + 3'd1;
            end
            if (push) begin
                queue_write <= queue_write == 3'(DESCRIPTORS - 1) ? '0 : queue_write + 3'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
        end
    end

    // A descriptor loads on every take that would be pushed if its head
    // did not wait, so that the barrier check stays off the gate enables,
    // which sit early on the tree. A load that is not pushed leaves the
    // entry outside the queue, and the next push overwrites it.
    logic load_descriptor;

    assign load_descriptor = take_valid && !(header_slot_free && queue_count == '0);

    for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
        logic        descriptor_clk;
        descriptor_t stored;

        rxcm_clock_gate u_descriptor_gate (
            .clk         (clk),
            .enable      (load_descriptor && queue_write == 3'(d)),
            .test_enable (scan_en),
            .gated_clk   (descriptor_clk)
        );

        always_ff @(posedge descriptor_clk) begin
            stored <= removed;
        end

        assign queue[d] = stored;
    end

    // Picks in flight and queued descriptors never exceed the queue.
    logic [3:0] in_flight;

    assign in_flight = 4'(queue_count) + 4'(pick_valid) + 4'(head_valid) + 4'(take_valid);
    assign credit    = in_flight >= 4'(DESCRIPTORS) ? 3'd0 : 3'(4'(DESCRIPTORS) - in_flight);

    // -----------------------------------------------------------------
    // Header slot
    // -----------------------------------------------------------------

    // The header memory holds its read data until the next read, so the
    // memory output is the slot.
    logic        slot_valid;
    descriptor_t slot;
    logic        load_header;

    logic [ROW_BITS-1:0] slot_first_row;
    logic [3:0]          slot_beats;
    logic [7:0]          slot_last_dwen;
    logic [7:0]          slot_header_dwen;
    logic [4:0]          slot_credit;

    assign slot_first_row   = header_read_data[128 +: ROW_BITS];
    assign slot_beats       = header_read_data[138:135];
    assign slot_last_dwen   = header_read_data[146:139];
    assign slot_header_dwen = header_read_data[154:147];
    assign slot_credit      = header_read_data[159:155];

    assign header_slot_free  = !slot_valid || load_header;
    assign header_read_valid = header_slot_free && issue_valid;
    assign header_read_entry = issue.entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (header_slot_free) begin
            slot_valid <= issue_valid;
        end
    end

    // The slot loads through an enable rather than a clock gate: the load
    // depends on the barrier check of stage W, which arrives too late for
    // a gate enable early on the tree (bank run 26, clock tree stage).
    always_ff @(posedge clk) begin
        if (header_read_valid) begin
            slot <= issue;
        end
    end

    // -----------------------------------------------------------------
    // Payload readout
    // -----------------------------------------------------------------

    // The readout advances while the output queue has room.
    logic                advance;
    logic                load_payload;
    logic                beat_valid;
    logic                beat_last;
    logic [3:0]          remaining;
    logic [ROW_BITS-1:0] row;
    logic                first_read;
    logic                next_read;
    logic                payload_read;

    descriptor_t         current;
    logic [7:0]          current_last_dwen;
    logic [4:0]          current_credit;
    logic [3:0]          current_beats;

    assign load_payload = advance && beat_valid;
    assign load_header  = advance && !beat_valid && remaining == '0 && slot_valid;

    assign first_read = load_header && slot_beats != '0;
    assign next_read  = remaining != '0 && (!beat_valid || load_payload);

    // row holds the row read last, and its link gives the next one. The
    // first row comes from the header memory's output and goes only to the
    // read address and this register, not through the link lookup. A row
    // is freed once its link has been followed, and the last row of a TLP
    // once it is read.
    //
    // The payload memories read the first row whenever the readout could
    // load a header, whether or not the slot holds one and its TLP has
    // data, so that the beat count in the header memory's output reaches
    // only the readout's own registers and not the payload memories'
    // enable and address select: from the header memory's output across
    // the bank into the payload memories' read address, that count missed
    // setup by 344.5 ps at SS (bank run 27, sign-off). Such a read returns
    // a beat that is never taken. The address select is the readout's
    // state alone, without the slot and the queue's room.
    logic between;

    assign between            = !beat_valid && remaining == '0;
    assign payload_read       = first_read || next_read;
    assign payload_link_row   = row;
    assign payload_read_valid = (advance && between) || next_read;
    assign payload_read_row   = between ? slot_first_row : payload_link_next;
    assign payload_link_free  = next_read;
    assign payload_last_free  = payload_read && (first_read ? slot_beats : remaining) == 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            remaining  <= '0;
        end else begin
            if (payload_read) begin
                beat_valid <= 1'b1;
                remaining  <= (first_read ? slot_beats : remaining) - 4'd1;
            end else if (load_payload) begin
                beat_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (payload_read) begin
            row       <= payload_read_row;
            beat_last <= (first_read ? slot_beats : remaining) == 4'd1;
        end
    end

    logic current_clk;

    rxcm_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (load_header),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
        current           <= slot;
        current_last_dwen <= slot_last_dwen;
        current_credit    <= slot_credit;
        current_beats     <= slot_beats;
    end

    // beat leaving the readout
    logic         source_valid;
    logic         source_sop;
    logic         source_eop;
    logic [255:0] source_data;
    logic [7:0]   source_dwen;
    logic [8:0]   source_func;

    assign source_valid = load_header || load_payload;
    assign source_sop   = !beat_valid;
    assign source_eop   = beat_valid ? beat_last : slot_beats == '0;
    assign source_data  = beat_valid ? payload_read_data : {128'd0, header_read_data[127:0]};
    assign source_dwen  = beat_valid ? (beat_last ? current_last_dwen : 8'hFF) : slot_header_dwen;
    assign source_func  = beat_valid ? current.func : slot.func;

    // -----------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------

    // Two entries in turn. The readout writes the entry of the write side,
    // and the port shows the entry of the read side, through a two-way
    // select after the registers. out_ready moves only the read side, the
    // count and the valid and full flags, and reaches neither the entries'
    // data nor a clock gate enable: as the select of a port entry's input
    // multiplexer over its 275 bits it missed setup by 43.7 ps after the
    // clock tree (trial bank run 28), since it arrives late from the top.
    typedef struct packed {
        logic         sop;
        logic         eop;
        logic [255:0] data;
        logic [7:0]   dwen;
        logic [8:0]   func;
    } beat_t;

    beat_t       source_beat;
    beat_t [1:0] entry;
    beat_t       port_beat;
    logic        output_pop;
    logic        write_side;
    logic        read_side;
    logic [1:0]  held;
    logic [1:0]  held_next;

    assign source_beat = {source_sop, source_eop, source_data, source_dwen, source_func};
    assign output_pop  = out_valid && out_ready;
    assign held_next   = held + 2'(source_valid) - 2'(output_pop);

    // The readout loads only while the queue has room (advance), so a full
    // queue waits for a pop. An empty queue keeps showing the beat that
    // left last on its read side.
    //
    // advance is the readout's own copy of the queue's room, beside the
    // header and payload memories, while the count lies by the port at the
    // east edge. One shared full flag crossed the bank twice in a cycle
    // (bank run 26, -303.7 ps at sign-off).
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held        <= '0;
            out_valid   <= 1'b0;
            advance     <= 1'b1;
            write_side  <= 1'b0;
            read_side   <= 1'b0;
        end else begin
            held        <= held_next;
            out_valid   <= held_next != '0;
            advance     <= held_next != 2'd2;
            write_side  <= write_side ^ source_valid;
            read_side   <= read_side ^ output_pop;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_output
        logic  entry_clk;
        beat_t stored;

        rxcm_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (source_valid && write_side == 1'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= source_beat;
        end

        assign entry[k] = stored;
    end

    assign port_beat = read_side ? entry[1] : entry[0];
    assign out_sop   = port_beat.sop;
    assign out_eop   = port_beat.eop;
    assign out_data  = port_beat.data;
    assign out_dwen  = port_beat.dwen;
    assign out_func  = port_beat.func;

    // -----------------------------------------------------------------
    // Delivery
    // -----------------------------------------------------------------

    // The TLP counts as delivered when its last beat leaves the readout,
    // once every payload row it held has been read. Counting it at the
    // header beat would hand its minimum or pool reservation to a new TLP
    // while up to seven of its rows were still taken. The returns are made
    // a cycle later from current, which then holds the TLP in every case.
    logic leaving;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            leaving            <= 1'b0;
            entry_free_valid   <= 1'b0;
            total_write_valid  <= 1'b0;
            pool_release_valid <= 1'b0;
            delivery_valid     <= 1'b0;
            cpl_free_valid     <= 1'b0;
        end else begin
            leaving            <= source_valid && source_eop;
            entry_free_valid   <= leaving;
            total_write_valid  <= total_next_valid;
            pool_release_valid <= leaving && current.charge == CHARGE_POOL;
            delivery_valid     <= leaving && current.charge == CHARGE_WINDOW;
            cpl_free_valid     <= leaving && current.class_ == CLASS_COMPLETION;
        end
    end

    // delivered-total write of the next cycle, for bank_admit's forwarding
    assign total_next_valid = leaving && current.class_ != CLASS_COMPLETION;
    assign total_next_func  = current.func;

    always_ff @(posedge clk) begin
        entry_free_entry       <= current.entry;
        total_write_func       <= current.func;
        total_write_nonposted  <= current.class_ == CLASS_NONPOSTED;
        total_write_value      <= current.delivered;
        pool_release_nonposted <= current.class_ == CLASS_NONPOSTED;
        delivery_nonposted     <= current.class_ == CLASS_NONPOSTED;
        delivery_data          <= current_credit;
        cpl_free_rows          <= current_beats;
    end

    assign busy = out_valid || beat_valid || remaining != '0 || leaving;

endmodule
