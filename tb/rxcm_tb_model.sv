// ---------------------------------------------------------------------
// rxcm_tb_model.sv
// Reference model and port checkers of rxcm_top
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package rxcm_tb_model_pkg;
    import rxcm_tb_pkg::*;

    class record;
        int           serial;
        int           func;
        int           bank;
        int           queue;
        int           cls;
        kind_t        kind;
        logic [127:0] header;
        logic [7:0]   header_dwen;
        logic [255:0] payload [$];
        logic [7:0]   payload_dwen [$];
        credit_t      credit;
        int           arrive;
        int           app_header;
        int           app_last;
        int           dropped;
        bit           can_min;
        bit           can_pool;
        bit           can_window;
        bit           pause_held;
        bit           unexpected;
        int           tag;
        int           rows;
    endclass

    class response;
        int    cycle;
        int    tag;
        bit    release_request;
        int    expect_granted;
        int    bank;
        int    headers;
        int    rows;
        int    func;
        int    length;
    endclass

    typedef struct {
        bit reserved;
        bit pending;
        int func;
        int length_left;
        int headers_left;
        int rows_left;
    } tag_state_t;

    class reference_model;

        virtual rxcm_tb_if bus;

        // ---------------------------------------------------------------------



        // ---------------------------------------------------------------------
        // State
        // ---------------------------------------------------------------------

        int    cycle;
        int    errors;
        int    error_limit = 20;
        bit    trace;

        bit    resetting;
        bit    powered;
        bit    flushed;
        bit    open;
        int    reset_assert_cycle;
        int    reset_release_cycle;

        int    serial;
        // Arrays of queues hold 8192 rather than 6144 (three per function),
        // because Verilator 5.046 loses pushes into an array of 6144 queues.
        record queue_of [8192][$];
        record held_of  [2048*2][$];
        record pool_of  [4*2][$];
        record claims_of [4][$];
        int    outstanding;

        bit    paused       [8192];
        int    pause_cycle  [8192];
        int    pause_mark   [8192];
        credit_t held_credit [8192];
        int    paused_list [$];
        int    bank_headers [4];

        // round-robin turns
        bit    turn_check;
        int    turn_errors;
        record last_served [4];

        // delivery order (func * 4 + class) and arrivals, kept on request
        bit    serve_log;
        int    served [$];
        int    served_cycle [$];
        bit    arrival_log;
        record arrivals [$];

        // Entries and rows of stored TLPs. A test sets space_known only
        // while no delivery is on its way, when the counts are exact.
        bit    space_known;
        int    stored_entries [4];
        int    stored_rows    [4];

        longint returned  [4];
        longint may_total [4];
        longint must_total [4];
        longint taken     [4];
        int      due_cycle  [$];
        credit_t due_credit [$];

        // ingress
        bit           rx_open;
        record        rx;
        int           rx_beats;
        int           rx_index;
        bit           rx_bad;
        bit           rx_header_bad;
        bit           rx_discard;
        logic [31:0]  rx_crc;
        bit           cpl_header_prev;
        bit           cpl_header_now;
        int           last_ll_cycle;
        int           last_app_cycle;
        int           last_rsv_cycle;
        int           last_counter_cycle;

        // application port
        bit    app_busy;
        bit    app_waiting;
        logic  held_sop;
        logic  held_eop;
        logic [255:0] held_data;
        logic [7:0]   held_dwen;
        logic [10:0]  held_func;
        record app_rec;
        int    app_beat;

        // latency
        bit    latency_window;
        int    latency_max;
        int    latency_count;
        int    delivered_count;
        int    overflow_count;
        int    charges;
        int    charges_exact;
        int    delivered_cycle [$];

        // reservations
        tag_state_t tags [1024];
        int    reserved_tags;
        int    reserved_headers [4];
        int    reserved_rows    [4];
        int    pending_headers  [4];
        int    pending_rows     [4];
        response responses [$];
        int    enable_history;

        // registers
        logic [31:0] regs [1024];
        int    profile_of [2048];
        int    profile_count [4][8];
        longint ecrc_count;
        longint format_count;
        longint unexpected_count;
        longint refused_count;
        bit    reg_active;
        bit    reg_done;
        bit    reg_write_q;
        logic [11:0] reg_addr_q;
        logic [31:0] reg_wdata_q;
        int    reg_launch_cycle;
        bit    reg_ready_seen;
        bit    reg_ready_always;
        bit    reg_across_reset;
        int    reg_wait_edges;
        bit    window_inflight;
        int    window_settle_cycle;
        bit    reg_launch_quiet;
        bit    reg_launch_busy;
        int    reg_reset_edges;
        int    uncertain_addr;
        logic [31:0] uncertain_value;
        bit    control_inflight;
        int    control_settle_cycle;
        int    enable_check_cycle;
        bit    enable_check_value;
        bit    enabled;
        int    reg_accesses;

        // ---------------------------------------------------------------------
        // Reporting
        // ---------------------------------------------------------------------

        function void fail(string message);
            errors++;
            $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
            if (errors >= error_limit) begin
                $display("BENCH FAIL (%0d errors)", errors);
                $finish;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Register map
        // ---------------------------------------------------------------------

        localparam logic [11:0] ADDR_ID         = 12'h000;
        localparam logic [11:0] ADDR_STATUS     = 12'h004;
        localparam logic [11:0] ADDR_CONTROL    = 12'h008;
        localparam logic [11:0] ADDR_WINDOW_P   = 12'h010;
        localparam logic [11:0] ADDR_WINDOW_NP  = 12'h014;
        localparam logic [11:0] ADDR_POOL       = 12'h020;
        localparam logic [11:0] ADDR_CPL_SPACE  = 12'h030;
        localparam logic [11:0] ADDR_MIN        = 12'h040;
        localparam logic [11:0] ADDR_CEILING    = 12'h060;
        localparam logic [11:0] ADDR_SELECT     = 12'h080;
        localparam logic [11:0] ADDR_PROFILE    = 12'h084;
        localparam logic [11:0] ADDR_ECRC       = 12'h090;
        localparam logic [11:0] ADDR_FORMAT     = 12'h094;
        localparam logic [11:0] ADDR_UNEXPECTED = 12'h098;
        localparam logic [11:0] ADDR_REFUSED    = 12'h09C;

        typedef enum int {REG_UNMAPPED, REG_RO, REG_RW, REG_RWQ, REG_WOQ, REG_CW} reg_type_t;

        function reg_type_t reg_type(logic [11:0] address);
            if (address == ADDR_ID || address == ADDR_STATUS) return REG_RO;
            if (address == ADDR_CONTROL || address == ADDR_SELECT) return REG_RW;
            if (address >= ADDR_CEILING && address < ADDR_CEILING + 32) return REG_RW;
            if (address == ADDR_WINDOW_P || address == ADDR_WINDOW_NP) return REG_RWQ;
            if (address >= ADDR_POOL && address < ADDR_POOL + 16) return REG_RWQ;
            if (address >= ADDR_CPL_SPACE && address < ADDR_CPL_SPACE + 16) return REG_RWQ;
            if (address >= ADDR_MIN && address < ADDR_MIN + 32) return REG_RWQ;
            if (address == ADDR_PROFILE) return REG_WOQ;
            if (address >= ADDR_ECRC && address <= ADDR_REFUSED) return REG_CW;
            return REG_UNMAPPED;
        endfunction

        function logic [31:0] reg_mask(logic [11:0] address);
            if (address == ADDR_CONTROL) return 32'h1;
            if (address == ADDR_SELECT) return 32'h7FF;
            if (address == ADDR_WINDOW_P || address == ADDR_WINDOW_NP) return 32'h0FFF00FF;
            if (address == ADDR_PROFILE) return 32'h7;
            return 32'hFFFF;
        endfunction

        function int window_ph();  return int'(regs[ADDR_WINDOW_P >> 2][7:0]);   endfunction
        function int window_pd();  return int'(regs[ADDR_WINDOW_P >> 2][27:16]); endfunction
        function int window_nph(); return int'(regs[ADDR_WINDOW_NP >> 2][7:0]);  endfunction
        function int window_npd(); return int'(regs[ADDR_WINDOW_NP >> 2][27:16]); endfunction

        function int pool_size(int bank, int cls);
            return int'(regs[(ADDR_POOL >> 2) + bank][8*cls +: 8]);
        endfunction

        function int cpl_headers(int bank);
            return int'(regs[(ADDR_CPL_SPACE >> 2) + bank][7:0]);
        endfunction

        function int cpl_rows(int bank);
            return int'(regs[(ADDR_CPL_SPACE >> 2) + bank][15:8]);
        endfunction

        function int profile_min(int profile, int cls);
            return int'(regs[(ADDR_MIN >> 2) + profile][8*cls +: 8]);
        endfunction

        // Ceiling bounds, both values while a write is in flight
        int ceiling_low  [8][2];
        int ceiling_high [8][2];
        int ceiling_settle_cycle;

        function int min_sum(int bank);
            int total;
            total = 0;
            for (int p = 0; p < 8; p++) begin
                total += profile_count[bank][p] * (profile_min(p, 0) + profile_min(p, 1));
            end
            return total;
        endfunction

        function bit capacity_holds();
            int entries;
            int rows;
            for (int b = 0; b < 4; b++) begin
                entries = min_sum(b) + pool_size(b, 0) + pool_size(b, 1) + window_ph() + window_nph()
                          + cpl_headers(b);
                rows = 8 * (min_sum(b) + pool_size(b, 0) + pool_size(b, 1))
                       + window_rows(window_ph(), window_pd(), window_npd()) + cpl_rows(b);
                if (entries > rxcm_pkg::HDR_ENTRIES || rows > rxcm_pkg::PAYLOAD_ROWS) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        // ---------------------------------------------------------------------
        // Flush on core reset
        // ---------------------------------------------------------------------

        function void flush();
            if (reg_active && !reg_done) begin
                reg_across_reset = 1;
            end
            for (int q = 0; q < 2048*3; q++) begin
                queue_of[q].delete();
                paused[q] = 0;
                held_credit[q] = '0;
            end
            for (int q = 0; q < 2048*2; q++) begin
                held_of[q].delete();
            end
            for (int q = 0; q < 8; q++) begin
                pool_of[q].delete();
            end
            for (int b = 0; b < 4; b++) begin
                stored_entries[b] = 0;
                stored_rows[b] = 0;
                claims_of[b].delete();
                reserved_headers[b] = 0;
                reserved_rows[b] = 0;
                pending_headers[b] = 0;
                pending_rows[b] = 0;
                for (int p = 0; p < 8; p++) begin
                    profile_count[b][p] = (p == 0) ? 512 : 0;
                end
            end
            paused_list.delete();
            outstanding = 0;
            for (int i = 0; i < 4; i++) begin
                returned[i] = 0;
                may_total[i] = 0;
                must_total[i] = 0;
                taken[i] = 0;
            end
            due_cycle.delete();
            due_credit.delete();
            rx_open = 0;
            rx_discard = 0;
            app_busy = 0;
            app_waiting = 0;
            cpl_header_prev = 0;
            cpl_header_now = 0;
            last_ll_cycle = 0;
            last_app_cycle = 0;
            last_rsv_cycle = 0;
            last_counter_cycle = 0;
            for (int t = 0; t < 1024; t++) begin
                tags[t] = '{0, 0, 0, 0, 0, 0};
            end
            reserved_tags = 0;
            responses.delete();
            for (int r = 0; r < 1024; r++) begin
                regs[r] = '0;
            end
            for (int f = 0; f < 2048; f++) begin
                profile_of[f] = 0;
            end
            for (int p = 0; p < 8; p++) begin
                ceiling_low[p] = '{0, 0};
                ceiling_high[p] = '{0, 0};
            end
            ecrc_count = 0;
            format_count = 0;
            unexpected_count = 0;
            refused_count = 0;
            enabled = 0;
            uncertain_addr = -1;
            enable_check_cycle = -1;
            control_settle_cycle = -1;
        endfunction

        // ---------------------------------------------------------------------
        // Pause and holding
        // ---------------------------------------------------------------------

        function bit pause_settled(int q);
            return paused[q] && (bank_headers[(q / 3) >> 9] - pause_mark[q] >= PAUSE_DRAIN_HEADERS);
        endfunction

        // The record cannot be picked: its queue was paused before it arrived,
        // or long enough ago that every earlier pick has been delivered.
        function bit blocked(record r);
            int q;
            q = r.queue;
            if (r.app_header != 0 || r.arrive == 0 || !paused[q]) return 0;
            if (r.arrive >= pause_cycle[q] + PAUSE_STOP_CYCLES) return 1;
            return pause_settled(q);
        endfunction

        // The bank may count a TLP delivered as late as its last beat on app_
        function bit possibly_held(record r);
            return r.app_last == 0;
        endfunction

        function bit definitely_held(record r);
            return blocked(r);
        endfunction

        function void prune_held(int list);
            int i;
            i = 0;
            while (i < held_of[list].size()) begin
                if (!possibly_held(held_of[list][i])) begin
                    held_of[list].delete(i);
                end else begin
                    i++;
                end
            end
        endfunction

        function void prune_pool(int list);
            int i;
            i = 0;
            while (i < pool_of[list].size()) begin
                if (!possibly_held(pool_of[list][i])) begin
                    pool_of[list].delete(i);
                end else begin
                    i++;
                end
            end
        endfunction

        function bit banks_definitely_busy();
            int q;
            for (int i = 0; i < paused_list.size(); i++) begin
                q = paused_list[i];
                for (int j = 0; j < queue_of[q].size(); j++) begin
                    if (blocked(queue_of[q][j])) return 1;
                end
            end
            return 0;
        endfunction

        function bit banks_definitely_empty();
            return outstanding == 0 && !rx_open && !app_busy
                   && cycle > last_ll_cycle + 40 && cycle > last_app_cycle + 40;
        endfunction

        function bit space_definitely_returned();
            for (int b = 0; b < 4; b++) begin
                foreach (claims_of[b][i]) begin
                    if (!claim_definitely_freed(claims_of[b][i])) return 0;
                end
            end
            return 1;
        endfunction

        function bit tags_definitely_idle();
            return reserved_tags == 0 && space_definitely_returned() && !rx_open
                   && cycle > last_rsv_cycle + 8;
        endfunction

        function bit tags_definitely_busy();
            return reserved_tags > 0;
        endfunction

        // Quiet for a configuration write and for the status bits
        function bit definitely_quiet();
            return banks_definitely_empty() && tags_definitely_idle();
        endfunction

        function bit definitely_busy();
            return banks_definitely_busy() || tags_definitely_busy();
        endfunction

        // ---------------------------------------------------------------------
        // Credit ledger
        // ---------------------------------------------------------------------

        function void add_may(credit_t credit);
            for (int i = 0; i < 4; i++) may_total[i] += credit[i];
        endfunction

        function void add_due(int at, credit_t credit);
            due_cycle.push_back(at);
            due_credit.push_back(credit);
        endfunction

        function void add_taken(credit_t credit);
            for (int i = 0; i < 4; i++) taken[i] += credit[i];
        endfunction

        function string credit_text(longint values [4]);
            return $sformatf("PH %0d PD %0d NPH %0d NPD %0d", values[0], values[1], values[2], values[3]);
        endfunction

        function bit credit_balanced();
            for (int i = 0; i < 4; i++) begin
                if (returned[i] != taken[i]) return 0;
            end
            return 1;
        endfunction

        // ---------------------------------------------------------------------
        // Charging
        // ---------------------------------------------------------------------

        function void charge(record r);
            int h_low;
            int h_high;
            int pool_low;
            int pool_high;
            int minimum;
            int ceil_low;
            int ceil_high;
            int pool;
            int h_first;
            int list;
            int pool_list;

            list = r.func * 2 + r.cls;
            pool_list = r.bank * 2 + r.cls;
            prune_held(list);
            prune_pool(pool_list);

            h_high = held_of[list].size();
            h_low = 0;
            foreach (held_of[list][i]) begin
                if (definitely_held(held_of[list][i])) h_low++;
            end
            pool_high = 0;
            pool_low = 0;
            foreach (pool_of[pool_list][i]) begin
                pool_high++;
                if (!pool_of[pool_list][i].can_min && !pool_of[pool_list][i].can_window
                    && definitely_held(pool_of[pool_list][i])) begin
                    pool_low++;
                end
            end

            minimum = profile_min(profile_of[r.func], r.cls);
            ceil_low = ceiling_low[profile_of[r.func]][r.cls];
            ceil_high = ceiling_high[profile_of[r.func]][r.cls];
            if (cycle < ceiling_settle_cycle) begin
                ceil_low = 0;
                ceil_high = 255;
            end
            pool = pool_size(r.bank, r.cls);

            h_first = (h_low > minimum) ? h_low : minimum;
            r.can_min = h_low < minimum;
            r.can_pool = (h_first <= h_high) && (h_first < ceil_high) && (pool_low < pool);
            r.can_window = (h_high >= minimum) && ((h_high >= ceil_low) || (pool_high >= pool));

            charges++;
            if (int'(r.can_min) + int'(r.can_pool) + int'(r.can_window) == 1) begin
                charges_exact++;
            end
            held_of[list].push_back(r);
            if (r.can_pool) begin
                pool_of[pool_list].push_back(r);
            end

            if (r.can_window && !r.can_min && !r.can_pool && blocked(r)) begin
                r.pause_held = 1;
                for (int i = 0; i < 4; i++) held_credit[r.queue][i] += r.credit[i];
            end else begin
                add_may(r.credit);
            end
            if (!r.can_window) begin
                add_due(cycle + CREDIT_RETURN_CYCLES, r.credit);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Completion space
        // ---------------------------------------------------------------------

        function bit claim_possibly_freed(record r);
            if (r.dropped != 0 || r.app_header != 0) return 1;
            return r.arrive != 0 && !blocked(r);
        endfunction

        function bit claim_definitely_freed(record r);
            if (r.dropped != 0) return cycle >= r.dropped + SPACE_SETTLE;
            return r.app_last != 0 && cycle >= r.app_last + SPACE_SETTLE;
        endfunction

        function void space_bounds(int bank, output int low_h, output int low_r,
                                   output int high_h, output int high_r);
            low_h = cpl_headers(bank) - reserved_headers[bank] - pending_headers[bank];
            low_r = cpl_rows(bank) - reserved_rows[bank] - pending_rows[bank];
            high_h = cpl_headers(bank) - reserved_headers[bank];
            high_r = cpl_rows(bank) - reserved_rows[bank];
            foreach (claims_of[bank][i]) begin
                if (!claim_definitely_freed(claims_of[bank][i])) begin
                    low_h -= 1;
                    low_r -= claims_of[bank][i].rows;
                end
                if (!claim_possibly_freed(claims_of[bank][i])) begin
                    high_h -= 1;
                    high_r -= claims_of[bank][i].rows;
                end
            end
        endfunction

        function void prune_claims();
            int i;
            for (int b = 0; b < 4; b++) begin
                i = 0;
                while (i < claims_of[b].size()) begin
                    if (claim_definitely_freed(claims_of[b][i])) begin
                        claims_of[b].delete(i);
                    end else begin
                        i++;
                    end
                end
            end
        endfunction

        function void free_tag(int tag);
            int bank;
            bank = tags[tag].func >> 9;
            reserved_headers[bank] -= tags[tag].headers_left;
            reserved_rows[bank] -= tags[tag].rows_left;
            tags[tag].reserved = 0;
            reserved_tags--;
        endfunction

        function void lookup(record r);
            int tag;
            int length;
            tag = tag_of(r.header);
            length = (r.kind == KIND_CPLD) ? length_dwords(r.header) : 0;
            r.tag = tag;
            r.rows = (length + 7) / 8;
            if (tags[tag].pending) begin
                fail($sformatf("testbench: completion for tag %0d while its reservation is undecided", tag));
            end
            if (!tags[tag].reserved || length > tags[tag].length_left || tags[tag].headers_left < 1
                || tags[tag].rows_left < r.rows) begin
                r.unexpected = 1;
                r.func = -1;
                unexpected_count++;
                last_counter_cycle = cycle;
                return;
            end
            r.func = tags[tag].func;
            r.bank = r.func >> 9;
            r.queue = r.func * 3 + CLASS_COMPLETION;
            tags[tag].headers_left -= 1;
            tags[tag].rows_left -= r.rows;
            tags[tag].length_left -= length;
            reserved_headers[r.bank] -= 1;
            reserved_rows[r.bank] -= r.rows;
            claims_of[r.bank].push_back(r);
            if (r.kind == KIND_CPL || tags[tag].length_left == 0) begin
                free_tag(tag);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Ingress
        // ---------------------------------------------------------------------

        function void drop(record r, bit ecrc);
            if (trace) $display("trace %0d drop serial %0d ecrc %0d header %h", cycle, r.serial, ecrc, r.header);
            if (ecrc) begin
                ecrc_count++;
            end else begin
                format_count++;
            end
            last_counter_cycle = cycle;
            r.dropped = cycle;
            if (r.credit != '0) begin
                add_taken(r.credit);
                if (!rx_header_bad) add_may(r.credit);
                add_due(cycle + ((length_dwords(r.header) > 64 && has_data(r.header))
                                 ? LONG_DROP_CYCLES : CREDIT_RETURN_CYCLES), r.credit);
            end
        endfunction

        // A TLP that finds no free entry or row is discarded without a count,
        // and its credit returns as on arrival.
        function bit overflows(record r);
            return space_known && (stored_entries[r.bank] >= rxcm_pkg::HDR_ENTRIES
                                   || stored_rows[r.bank] + r.payload.size() > rxcm_pkg::PAYLOAD_ROWS);
        endfunction

        function void store(record r);
            stored_entries[r.bank]++;
            stored_rows[r.bank] += r.payload.size();
            queue_of[r.queue].push_back(r);
            outstanding++;
        endfunction

        function void admit(record r);
            r.arrive = cycle;
            if (r.cls == CLASS_COMPLETION) begin
                if (r.unexpected) return;
                store(r);
                return;
            end
            r.func = function_of(r.header);
            r.bank = r.func >> 9;
            r.queue = r.func * 3 + r.cls;
            add_taken(r.credit);
            if (overflows(r)) begin
                if (trace) $display("trace %0d overflow serial %0d", cycle, r.serial);
                overflow_count++;
                add_may(r.credit);
                add_due(cycle + CREDIT_RETURN_CYCLES, r.credit);
                return;
            end
            charge(r);
            store(r);
        endfunction

        function void finish_rx(bit eop_ok);
            rx_open = 0;
            if (!eop_ok || rx_bad) begin
                drop(rx, 0);
                return;
            end
            if (rx.header[15] && ecrc_digest(rx_crc) != bus.ll_digest) begin
                drop(rx, 1);
                return;
            end
            admit(rx);
        endfunction

        function void ll_step();
            logic [7:0] want;

            // beats of a TLP that began while closed are discarded whole
            if (!open) begin
                if (bus.ll_valid) rx_discard = !bus.ll_eop;
                return;
            end
            if (rx_discard && bus.ll_valid && !bus.ll_sop) begin
                rx_discard = !bus.ll_eop;
                return;
            end
            rx_discard = 0;

            // ll_valid low inside a TLP ends it in error
            if (!bus.ll_valid && rx_open) begin
                rx_open = 0;
                drop(rx, 0);
            end
            if (!bus.ll_valid) return;
            last_ll_cycle = cycle;
            if (trace) begin
                $display("trace %0d ll  sop %0d eop %0d dwen %h data %h", cycle, bus.ll_sop, bus.ll_eop,
                         bus.ll_dwen, bus.ll_data[127:0]);
            end
            if (bus.ll_sop) begin
                if (rx_open) begin
                    rx_open = 0;
                    drop(rx, 0);
                end
                rx = new();
                serial++;
                rx.serial = serial;
                if (arrival_log) arrivals.push_back(rx);
                rx.header = bus.ll_data[127:0];
                rx.header_dwen = bus.ll_dwen;
                rx.kind = kind_of(rx.header);
                rx.cls = class_of(rx.kind);
                rx.credit = credit_of(rx.header);
                rx_bad = header_format_error(rx.header, bus.ll_dwen);
                rx_header_bad = rx_bad;
                // a header that breaks a rule can be dropped, and credited, at once
                if (rx_header_bad) begin
                    add_may(rx.credit);
                end
                rx_beats = beats_of(rx.header);
                rx_index = 1;
                rx_crc = crc_beat(ECRC_SEED, bus.ll_data, bus.ll_dwen, 1);
                rx_open = 1;
                if (rx.cls == CLASS_COMPLETION) begin
                    cpl_header_now = 1;
                    if (!rx_bad) begin
                        lookup(rx);
                    end
                end
                if (rx_beats == 1 || bus.ll_eop) begin
                    finish_rx(rx_beats == 1 && bus.ll_eop);
                end
                return;
            end
            if (!rx_open) begin
                if (trace) $display("trace %0d stray beat", cycle);
                format_count++;
                last_counter_cycle = cycle;
                return;
            end
            want = (rx_index == rx_beats - 1) ? last_dwen(length_dwords(rx.header)) : 8'hFF;
            if (bus.ll_dwen != want) begin
                rx_bad = 1;
            end
            rx_crc = crc_beat(rx_crc, bus.ll_data, bus.ll_dwen, 0);
            rx.payload.push_back(bus.ll_data);
            rx.payload_dwen.push_back(bus.ll_dwen);
            rx_index++;
            if (rx_index == rx_beats || bus.ll_eop) begin
                finish_rx(rx_index == rx_beats && bus.ll_eop);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Application port
        // ---------------------------------------------------------------------

        function void deliver_done(record r);
            r.app_last = cycle;
            stored_entries[r.bank]--;
            stored_rows[r.bank] -= r.payload.size();
            last_app_cycle = cycle;
            if (r.can_window) begin
                add_due(cycle + CREDIT_RETURN_CYCLES, r.credit);
            end
            if (r.pause_held) begin
                r.pause_held = 0;
                for (int i = 0; i < 4; i++) held_credit[r.queue][i] -= r.credit[i];
                add_may(r.credit);
            end
        endfunction

        function string describe(record r);
            return $sformatf("serial %0d func %0d class %0d header %h", r.serial, r.func, r.cls, r.header);
        endfunction

        // A beat offered and not taken stays, unchanged, until it is taken
        function void hold_step();
            if (app_waiting) begin
                if (bus.app_valid !== 1'b1 || bus.app_sop != held_sop || bus.app_eop != held_eop
                    || bus.app_data != held_data || bus.app_dwen != held_dwen || bus.app_func != held_func) begin
                    fail($sformatf("app_ beat changed or withdrawn before it was accepted (func %0d)", held_func));
                end
            end
            app_waiting = bus.app_valid && !bus.app_ready;
            held_sop = bus.app_sop;
            held_eop = bus.app_eop;
            held_data = bus.app_data;
            held_dwen = bus.app_dwen;
            held_func = bus.app_func;
        endfunction

        function void app_step();
            logic [127:0] header;
            kind_t kind;
            int cls;
            int q;
            int posted;
            record r;
            bit found;
            bit head_matches;

            if (!(bus.app_valid && bus.app_ready && open)) return;
            last_app_cycle = cycle;
            if (trace) begin
                $display("trace %0d app sop %0d eop %0d func %0d dwen %h data %h", cycle, bus.app_sop, bus.app_eop,
                         bus.app_func, bus.app_dwen, bus.app_data[127:0]);
            end

            if (app_busy) begin
                if (bus.app_sop) begin
                    fail($sformatf("header beat inside TLP %s", describe(app_rec)));
                end
                if (int'(bus.app_func) != app_rec.func) begin
                    fail($sformatf("app_func %0d on payload of %s", bus.app_func, describe(app_rec)));
                end
                if (bus.app_data != app_rec.payload[app_beat] || bus.app_dwen != app_rec.payload_dwen[app_beat]) begin
                    fail($sformatf("payload beat %0d of %s: data %h dwen %h, expected %h dwen %h",
                                   app_beat, describe(app_rec), bus.app_data, bus.app_dwen,
                                   app_rec.payload[app_beat], app_rec.payload_dwen[app_beat]));
                end
                if (bus.app_eop != (app_beat == app_rec.payload.size() - 1)) begin
                    fail($sformatf("app_eop %0d on payload beat %0d of %s", bus.app_eop, app_beat, describe(app_rec)));
                end
                app_beat++;
                if (bus.app_eop || app_beat == app_rec.payload.size()) begin
                    app_busy = 0;
                    deliver_done(app_rec);
                end
                return;
            end

            if (!bus.app_sop) begin
                fail("payload beat on app_ outside a TLP");
                return;
            end
            header = bus.app_data[127:0];
            kind = kind_of(header);
            cls = class_of(kind);
            if (cls == CLASS_NONE) begin
                fail($sformatf("delivered header %h has no known Fmt and Type", header));
                return;
            end
            q = int'(bus.app_func) * 3 + cls;
            head_matches = 0;
            if (queue_of[q].size() != 0) begin
                head_matches = queue_of[q][0].header == header;
            end
            if (!head_matches) begin
                found = 0;
                foreach (queue_of[q][i]) begin
                    if (queue_of[q][i].header == header) begin
                        fail($sformatf("out of order on function %0d class %0d: got %s, head %s",
                                       bus.app_func, cls, describe(queue_of[q][i]), describe(queue_of[q][0])));
                        queue_of[q].delete(i);
                        outstanding--;
                        found = 1;
                        break;
                    end
                end
                if (!found) begin
                    if (queue_of[q].size() != 0) begin
                        fail($sformatf("unexpected delivery on function %0d class %0d header %h, head %s",
                                       bus.app_func, cls, header, describe(queue_of[q][0])));
                    end else begin
                        fail($sformatf("unexpected delivery on function %0d class %0d header %h, nothing queued",
                                       bus.app_func, cls, header));
                    end
                end
                return;
            end
            r = queue_of[q][0];
            queue_of[q].delete(0);
            outstanding--;
            if (bus.app_data[255:128] != '0 || bus.app_dwen != r.header_dwen) begin
                fail($sformatf("header beat of %s: upper data %h dwen %h", describe(r), bus.app_data[255:128], bus.app_dwen));
            end
            if (cls != CLASS_POSTED) begin
                posted = int'(bus.app_func) * 3 + CLASS_POSTED;
                if (queue_of[posted].size() != 0) begin
                    if (queue_of[posted][0].serial < r.serial) begin
                        fail($sformatf("%s passed earlier posted %s", describe(r), describe(queue_of[posted][0])));
                    end
                end
            end
            if (paused[q] && (r.arrive >= pause_cycle[q] + PAUSE_STOP_CYCLES || pause_settled(q))) begin
                fail($sformatf("%s delivered from a paused queue (paused at cycle %0d)", describe(r), pause_cycle[q]));
            end
            if (turn_check) check_turn(r);
            if (serve_log) begin
                served.push_back(r.func * 4 + r.cls);
                served_cycle.push_back(cycle);
            end
            r.app_header = cycle;
            bank_headers[int'(bus.app_func) >> 9]++;
            delivered_count++;
            delivered_cycle.push_back(cycle);
            if (latency_window) begin
                latency_count++;
                if (cycle - r.arrive > latency_max) begin
                    latency_max = cycle - r.arrive;
                end
            end
            if (r.payload.size() == 0) begin
                if (!bus.app_eop) begin
                    fail($sformatf("no app_eop on header-only %s", describe(r)));
                end
                deliver_done(r);
            end else begin
                if (bus.app_eop) begin
                    fail($sformatf("app_eop on header beat of %s", describe(r)));
                end
                app_busy = 1;
                app_rec = r;
                app_beat = 0;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Round-robin turns
        // ---------------------------------------------------------------------

        function void start_turns();
            turn_check = 1;
            turn_errors = 0;
            foreach (last_served[b]) last_served[b] = null;
        endfunction

        // Arrival of the oldest TLP in the resumed queues of a function, or -1
        function int waiting_since(int func);
            int oldest;
            int q;
            oldest = -1;
            for (int c = 0; c < 3; c++) begin
                q = func * 3 + c;
                if (queue_of[q].size() != 0 && !paused[q]) begin
                    if (oldest < 0 || queue_of[q][0].arrive < oldest) oldest = queue_of[q][0].arrive;
                end
            end
            return oldest;
        endfunction

        // After function f a bank serves the first function after f, wrapping
        // at 512, with an eligible queue. The pick is made some cycles before
        // its header beat, so only a function that held a TLP since
        // TURN_MARGIN_CYCLES before the arrival of f's TLP surely had one.
        function void check_turn(record r);
            record previous;
            int func;
            int since;
            previous = last_served[r.bank];
            last_served[r.bank] = r;
            if (previous == null) return;
            for (int step = 1; step < 512; step++) begin
                func = r.bank * 512 + (previous.func + step) % 512;
                if (func == r.func) return;
                since = waiting_since(func);
                if (since >= 0 && since + TURN_MARGIN_CYCLES <= previous.arrive) begin
                    turn_errors++;
                    if (turn_errors <= 4) begin
                        fail($sformatf("bank %0d served function %0d after %0d while function %0d waited with a TLP of cycle %0d",
                                       r.bank, r.func, previous.func, func, since));
                    end
                    return;
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Pause updates
        // ---------------------------------------------------------------------

        function void pause_step();
            int q;
            if (!(bus.app_pause_valid && open)) return;
            if (bus.app_pause_class == 2'd3) return;
            q = int'(bus.app_pause_func) * 3 + int'(bus.app_pause_class);
            if (bus.app_pause_set) begin
                if (!paused[q]) begin
                    paused[q] = 1;
                    pause_cycle[q] = cycle;
                    pause_mark[q] = bank_headers[int'(bus.app_pause_func) >> 9];
                    paused_list.push_back(q);
                end
            end else if (paused[q]) begin
                paused[q] = 0;
                for (int i = 0; i < paused_list.size(); i++) begin
                    if (paused_list[i] == q) begin
                        paused_list.delete(i);
                        break;
                    end
                end
                foreach (queue_of[q][i]) begin
                    queue_of[q][i].pause_held = 0;
                end
                for (int i = 0; i < 4; i++) may_total[i] += held_credit[q][i];
                held_credit[q] = '0;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Reservation port
        // ---------------------------------------------------------------------

        function int enable_state();
            if (enable_history != 0 && enable_history != 4'hF) return -1;
            return bus.cr_enable ? 1 : 0;
        endfunction

        function void rsv_step();
            response resp;
            int low_h;
            int low_r;
            int high_h;
            int high_r;
            int bank;
            int enable;
            bit response_due;

            // response exactly four cycles after acceptance
            response_due = 0;
            if (responses.size() != 0) begin
                response_due = responses[0].cycle + RESPONSE_CYCLES == cycle;
            end
            if (response_due) begin
                resp = responses[0];
                responses.delete(0);
                if (!bus.rsv_resp_valid || int'(bus.rsv_resp_tag) != resp.tag) begin
                    fail($sformatf("no response for tag %0d accepted at cycle %0d (valid %0d tag %0d)",
                                   resp.tag, resp.cycle, bus.rsv_resp_valid, bus.rsv_resp_tag));
                end else if (resp.expect_granted >= 0 && int'(bus.rsv_resp_granted) != resp.expect_granted) begin
                    fail($sformatf("%s of tag %0d func %0d length %0d: granted %0d, expected %0d",
                                   resp.release_request ? "release" : "reservation", resp.tag, resp.func,
                                   resp.length, bus.rsv_resp_granted, resp.expect_granted));
                end else if (resp.expect_granted < 0) begin
                    resolve(resp, bus.rsv_resp_granted);
                end
            end else if (bus.rsv_resp_valid && open) begin
                fail($sformatf("rsv_resp_valid for tag %0d without an accepted request", bus.rsv_resp_tag));
            end

            if (!open) return;

            if (bus.rsv_ready != !cpl_header_prev) begin
                fail($sformatf("rsv_ready %0d, expected %0d", bus.rsv_ready, !cpl_header_prev));
            end

            if (!(bus.rsv_valid && bus.rsv_ready)) return;
            last_rsv_cycle = cycle;
            resp = new();
            resp.cycle = cycle;
            resp.tag = int'(bus.rsv_tag);
            resp.func = int'(bus.rsv_func);
            resp.length = int'(bus.rsv_len);
            resp.release_request = bus.rsv_release;
            resp.expect_granted = 0;
            responses.push_back(resp);

            if (tags[resp.tag].pending) begin
                fail($sformatf("testbench: request for tag %0d while its reservation is undecided", resp.tag));
                return;
            end

            if (bus.rsv_release) begin
                if (tags[resp.tag].reserved) begin
                    resp.expect_granted = 1;
                    free_tag(resp.tag);
                end
                return;
            end

            enable = enable_state();
            bank = resp.func >> 9;
            resp.bank = bank;
            resp.headers = reserve_headers(resp.length);
            resp.rows = reserve_rows(resp.length);
            if (enable == 0 || tags[resp.tag].reserved || resp.length < 1 || resp.length > 128) begin
                return;
            end
            space_bounds(bank, low_h, low_r, high_h, high_r);
            if (enable == 1 && low_h >= resp.headers && low_r >= resp.rows) begin
                resp.expect_granted = 1;
                reserve(resp);
            end else if (high_h >= resp.headers && high_r >= resp.rows) begin
                resp.expect_granted = -1;
                tags[resp.tag].pending = 1;
                pending_headers[bank] += resp.headers;
                pending_rows[bank] += resp.rows;
            end
        endfunction

        function void reserve(response resp);
            tags[resp.tag].reserved = 1;
            tags[resp.tag].func = resp.func;
            tags[resp.tag].length_left = resp.length;
            tags[resp.tag].headers_left = resp.headers;
            tags[resp.tag].rows_left = resp.rows;
            reserved_headers[resp.bank] += resp.headers;
            reserved_rows[resp.bank] += resp.rows;
            reserved_tags++;
        endfunction

        function void resolve(response resp, bit granted);
            record r;
            tags[resp.tag].pending = 0;
            pending_headers[resp.bank] -= resp.headers;
            pending_rows[resp.bank] -= resp.rows;
            if (granted) begin
                reserve(resp);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Core clock
        // ---------------------------------------------------------------------

        function void core_edge();
            cycle++;
            if (!bus.core_rst_n && !resetting) begin
                resetting = 1;
                flushed = 0;
            end

            // reset and closed ports
            if (resetting) begin
                if (!flushed) begin
                    flush();
                    flushed = 1;
                    open = 0;
                    reset_assert_cycle = cycle;
                end
                if (bus.core_rst_n && reset_release_cycle <= reset_assert_cycle) begin
                    reset_release_cycle = cycle;
                end
                if (!bus.core_rst_n) begin
                    reset_release_cycle = 0;
                end
                if (cycle > reset_assert_cycle + RESET_GRACE_CYCLES && (powered || bus.core_rst_n)) begin
                    if (bus.cr_ready === 1'b1) begin
                        if (!bus.core_rst_n || reset_release_cycle == 0) begin
                            fail("cr_ready high while core_rst_n is asserted");
                        end else if (cycle < reset_release_cycle + INIT_PASS_CYCLES
                                     || cycle > reset_release_cycle + READY_LIMIT_CYCLES) begin
                            fail($sformatf("cr_ready rose %0d cycles after core_rst_n released",
                                           cycle - reset_release_cycle));
                        end
                        resetting = 0;
                        open = 1;
                        enable_history = 0;
                    end
                end
            end
            if (!resetting && bus.cr_ready !== 1'b1) begin
                fail("cr_ready fell without a core reset");
                resetting = 1;
                flushed = 0;
            end

            // Outputs are judged once the power-up reset has been released,
            // because a netlist starts from an arbitrary state.
            if (bus.core_rst_n) powered = 1;
            if (powered && (!resetting || cycle > reset_assert_cycle + RESET_GRACE_CYCLES)) begin
                if (!open) begin
                    if (bus.app_valid !== 1'b0 || bus.rsv_resp_valid !== 1'b0 || bus.rsv_ready !== 1'b0
                        || bus.cr_enable !== 1'b0) begin
                        fail($sformatf("port open while cr_ready is low: app_valid %b rsv_resp_valid %b rsv_ready %b cr_enable %b",
                                       bus.app_valid, bus.rsv_resp_valid, bus.rsv_ready, bus.cr_enable));
                    end
                    if (bus.cr_ph_inc !== '0 || bus.cr_pd_inc !== '0 || bus.cr_nph_inc !== '0 || bus.cr_npd_inc !== '0) begin
                        fail("credit returned while cr_ready is low");
                    end
                end
            end

            if (!open) reg_ready_always = 0;
            if (open) begin
                reg_ready_seen = 1;
                credit_step();
                enable_step();
                rsv_step();
                ll_step();
                cpl_header_prev = cpl_header_now;
                cpl_header_now = 0;
                hold_step();
                app_step();
                pause_step();
                due_step();
                if (cycle % 64 == 0) prune_claims();
            end else begin
                ll_step();
            end
        endfunction

        function void credit_step();
            returned[PH]  += bus.cr_ph_inc;
            returned[PD]  += bus.cr_pd_inc;
            returned[NPH] += bus.cr_nph_inc;
            returned[NPD] += bus.cr_npd_inc;
            for (int i = 0; i < 4; i++) begin
                if (returned[i] > may_total[i]) begin
                    fail($sformatf("credit returned beyond what was taken or due: returned %s, allowed %s",
                                   credit_text(returned), credit_text(may_total)));
                    may_total[i] = returned[i];
                end
            end
        endfunction

        function void due_step();
            while (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
                void'(due_cycle.pop_front());
                for (int i = 0; i < 4; i++) must_total[i] += due_credit[0][i];
                void'(due_credit.pop_front());
            end
            for (int i = 0; i < 4; i++) begin
                if (returned[i] < must_total[i]) begin
                    fail($sformatf("credit late: returned %s, due %s", credit_text(returned), credit_text(must_total)));
                    returned[i] = must_total[i];
                end
            end
        endfunction

        function void enable_step();
            enable_history = ((enable_history << 1) | int'(bus.cr_enable)) & 4'hF;
            if ((bus.cr_enable || (!window_inflight && cycle > window_settle_cycle))
                && (bus.cr_init_ph != 8'(window_ph()) || bus.cr_init_pd != 12'(window_pd())
                              || bus.cr_init_nph != 8'(window_nph()) || bus.cr_init_npd != 12'(window_npd()))) begin
                fail($sformatf("cr_init PH %0d PD %0d NPH %0d NPD %0d, windows PH %0d PD %0d NPH %0d NPD %0d",
                               bus.cr_init_ph, bus.cr_init_pd, bus.cr_init_nph, bus.cr_init_npd,
                               window_ph(), window_pd(), window_nph(), window_npd()));
            end
            if (((enable_history & 3) == 1 || (enable_history & 3) == 2) && !control_inflight
                && cycle > control_settle_cycle) begin
                fail($sformatf("cr_enable %s without a write of CONTROL", bus.cr_enable ? "rose" : "fell"));
            end
            if (enable_check_cycle >= 0 && cycle >= enable_check_cycle) begin
                if (bus.cr_enable != enable_check_value) begin
                    fail($sformatf("cr_enable %0d after the write of CONTROL was acknowledged", bus.cr_enable));
                end
                enable_check_cycle = -1;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Register clock
        // ---------------------------------------------------------------------

        function logic [31:0] read_value(logic [11:0] address);
            logic [31:0] value;
            case (address)
                ADDR_ID:     return 32'h5258434D;
                ADDR_PROFILE: return '0;
                ADDR_ECRC:   return (ecrc_count > 32'hFFFFFFFF) ? 32'hFFFFFFFF : 32'(ecrc_count);
                ADDR_FORMAT: return (format_count > 32'hFFFFFFFF) ? 32'hFFFFFFFF : 32'(format_count);
                ADDR_UNEXPECTED: return (unexpected_count > 32'hFFFFFFFF) ? 32'hFFFFFFFF : 32'(unexpected_count);
                ADDR_REFUSED: return (refused_count > 32'hFFFFFFFF) ? 32'hFFFFFFFF : 32'(refused_count);
                default:     return regs[address >> 2];
            endcase
        endfunction

        function void counter_clear(logic [11:0] address);
            case (address)
                ADDR_ECRC:       ecrc_count = 0;
                ADDR_FORMAT:     format_count = 0;
                ADDR_UNEXPECTED: unexpected_count = 0;
                default:         refused_count = 0;
            endcase
        endfunction

        function void apply_write(logic [11:0] address, logic [31:0] data);
            int profile;
            int func;
            int old_profile;
            if (address == ADDR_PROFILE) begin
                func = int'(regs[ADDR_SELECT >> 2][10:0]);
                old_profile = profile_of[func];
                profile_of[func] = int'(data[2:0]);
                profile_count[func >> 9][old_profile]--;
                profile_count[func >> 9][profile_of[func]]++;
                return;
            end
            if (address == ADDR_CONTROL) begin
                enabled = data[0];
            end
            if (address >= ADDR_CEILING && address < ADDR_CEILING + 32) begin
                profile = int'((address - ADDR_CEILING) >> 2);
                for (int c = 0; c < 2; c++) begin
                    ceiling_low[profile][c] = int'(data[8*c +: 8]);
                    ceiling_high[profile][c] = int'(data[8*c +: 8]);
                end
            end
            regs[address >> 2] = data & reg_mask(address);
        endfunction

        // Check of the access at its acknowledge
        function void reg_complete();
            reg_type_t kind;
            logic [31:0] expect_value;
            logic [31:0] status;
            bit quiet;
            bit busy;
            int expect_error;
            int counter;

            kind = reg_type(reg_addr_q);
            quiet = reg_launch_quiet && definitely_quiet() && last_activity() < reg_launch_cycle;
            busy = reg_launch_busy && definitely_busy();
            reg_accesses++;

            if (!reg_ready_seen) begin
                fail("register access acknowledged while cr_ready was low");
            end

            if (kind == REG_UNMAPPED) begin
                if (!bus.reg_error) fail($sformatf("access to unmapped address %h without reg_error", reg_addr_q));
                return;
            end

            // A request that met a core reset was finished before it and undone,
            // or served again after it.
            if (reg_across_reset) begin
                reg_across_reset = 0;
                if (reg_write_q && !bus.reg_error && kind != REG_RO && kind != REG_CW) begin
                    apply_write(reg_addr_q, reg_wdata_q);
                    uncertain_addr = int'(reg_addr_q);
                    uncertain_value = '0;
                end
                return;
            end

            if (!reg_write_q) begin
                if (bus.reg_error) begin
                    fail($sformatf("read of %h answered with reg_error", reg_addr_q));
                    return;
                end
                if (int'(reg_addr_q) == uncertain_addr) begin
                    if (bus.reg_rdata != regs[reg_addr_q >> 2] && bus.reg_rdata != uncertain_value) begin
                        fail($sformatf("register %h reads %h after an aborted write, expected %h or %h",
                                       reg_addr_q, bus.reg_rdata, regs[reg_addr_q >> 2], uncertain_value));
                    end
                    regs[reg_addr_q >> 2] = bus.reg_rdata;
                    uncertain_addr = -1;
                    return;
                end
                if (reg_addr_q == ADDR_STATUS) begin
                    status = bus.reg_rdata;
                    if (status[0] != 1'b1 || status[1] != enabled || status[4] != capacity_holds()
                        || status[31:5] != '0) begin
                        fail($sformatf("STATUS %h: enabled %0d capacity rule %0d", status, enabled, capacity_holds()));
                    end
                    if (quiet && (!status[2] || !status[3])) begin
                        fail($sformatf("STATUS %h while every bank is empty and no tag is reserved", status));
                    end
                    if (reg_launch_busy && banks_definitely_busy() && status[2]) begin
                        fail($sformatf("STATUS %h reports empty banks while a paused queue holds TLPs", status));
                    end
                    if (reg_launch_busy && tags_definitely_busy() && status[3]) begin
                        fail($sformatf("STATUS %h reports idle tags while %0d are reserved", status, reserved_tags));
                    end
                    return;
                end
                if (kind == REG_CW) begin
                    counter = (reg_addr_q - ADDR_ECRC) >> 2;
                    if (counter != 3 && last_counter_cycle + 64 > reg_launch_cycle) begin
                        fail($sformatf("testbench: counter %h read within 64 cycles of a counted event", reg_addr_q));
                        return;
                    end
                end
                expect_value = read_value(reg_addr_q);
                if (bus.reg_rdata != expect_value) begin
                    fail($sformatf("read of %h returned %h, expected %h", reg_addr_q, bus.reg_rdata, expect_value));
                end
                return;
            end

            if (kind == REG_RO) begin
                if (!bus.reg_error) fail($sformatf("write to read-only %h without reg_error", reg_addr_q));
                return;
            end
            if (kind == REG_CW) begin
                if (bus.reg_error) fail($sformatf("clear of counter %h answered with reg_error", reg_addr_q));
                if (reg_addr_q != ADDR_REFUSED && last_counter_cycle + 64 > reg_launch_cycle) begin
                    fail($sformatf("testbench: counter %h cleared within 64 cycles of a counted event", reg_addr_q));
                end
                counter_clear(reg_addr_q);
                return;
            end

            // refusal rules
            expect_error = 0;
            if (kind == REG_RWQ || kind == REG_WOQ) begin
                if (enabled || busy) begin
                    expect_error = 1;
                end else if (!quiet) begin
                    expect_error = -1;
                end
            end
            if (reg_addr_q == ADDR_CONTROL && reg_wdata_q[0] && !enabled) begin
                if (busy || !capacity_holds()) begin
                    expect_error = 1;
                end else if (window_ph() == 0 || window_pd() == 0 || window_nph() == 0 || window_npd() == 0) begin
                    expect_error = 1;
                end else if (!quiet) begin
                    expect_error = -1;
                end
            end
            if (expect_error >= 0 && int'(bus.reg_error) != expect_error) begin
                fail($sformatf("write of %h to %h: reg_error %0d, expected %0d (enabled %0d quiet %0d busy %0d capacity %0d)",
                               reg_wdata_q, reg_addr_q, bus.reg_error, expect_error, enabled, quiet, busy,
                               capacity_holds()));
            end
            if (bus.reg_error) begin
                refused_count++;
            end else begin
                if (reg_addr_q == ADDR_CONTROL && reg_wdata_q[0] != enabled) begin
                    enable_check_cycle = cycle + 3;
                    enable_check_value = reg_wdata_q[0];
                end
                apply_write(reg_addr_q, reg_wdata_q);
                if (int'(reg_addr_q) == uncertain_addr) begin
                    uncertain_addr = -1;
                end
                if (reg_addr_q >= ADDR_CEILING && reg_addr_q < ADDR_CEILING + 32) begin
                    ceiling_settle_cycle = cycle + CEILING_SETTLE_CYCLES;
                end
            end
            if (reg_addr_q == ADDR_CONTROL && bus.reg_error && !enabled) begin
                enable_check_cycle = cycle + 3;
                enable_check_value = 0;
            end
        endfunction

        function int last_activity();
            int latest;
            latest = last_ll_cycle;
            if (last_app_cycle > latest) latest = last_app_cycle;
            if (last_rsv_cycle > latest) latest = last_rsv_cycle;
            return latest;
        endfunction

        function void reg_edge();
            if (!bus.reg_rst_n) begin
                reg_reset_edges++;
                if (reg_active && !reg_done && reg_write_q) begin
                    // aborted write: the register may end with either value
                    if (reg_type(reg_addr_q) == REG_RWQ || reg_type(reg_addr_q) == REG_RW) begin
                        uncertain_addr = int'(reg_addr_q);
                        uncertain_value = reg_wdata_q & reg_mask(reg_addr_q);
                    end
                end
                reg_active = 0;
                reg_done = 0;
                if (window_inflight) begin
                    window_inflight = 0;
                    window_settle_cycle = cycle + 400;
                end
                if (control_inflight) begin
                    control_inflight = 0;
                    control_settle_cycle = 32'h7FFFFFFF;
                end
                if (reg_reset_edges > 2 && bus.reg_ack !== 1'b0) begin
                    fail("reg_ack high during a register reset");
                end
            end else begin
                reg_reset_edges = 0;
                if (bus.reg_req && !reg_active) begin
                    reg_active = 1;
                    reg_done = 0;
                    reg_write_q = bus.reg_write;
                    reg_addr_q = bus.reg_addr & 12'hFFC;
                    reg_wdata_q = bus.reg_wdata;
                    reg_launch_cycle = cycle;
                    reg_ready_seen = open;
                    reg_ready_always = open;
                    reg_wait_edges = 0;
                    if (bus.reg_write && ((bus.reg_addr & 12'hFFC) == ADDR_WINDOW_P
                                          || (bus.reg_addr & 12'hFFC) == ADDR_WINDOW_NP)) begin
                        window_inflight = 1;
                    end
                    reg_launch_quiet = definitely_quiet();
                    reg_launch_busy = definitely_busy();
                    if (bus.reg_write && (bus.reg_addr & 12'hFFC) == ADDR_CONTROL) begin
                        control_inflight = 1;
                    end
                    if (bus.reg_write && (bus.reg_addr & 12'hFFC) >= ADDR_CEILING
                        && (bus.reg_addr & 12'hFFC) < ADDR_CEILING + 32) begin
                        ceiling_settle_cycle = 32'h7FFFFFFF;
                    end
                end
                if (reg_active && !reg_done) begin
                    reg_wait_edges++;
                    if (reg_wait_edges == 18 && reg_ready_always) begin
                        fail($sformatf("no reg_ack within 16 reg_clk cycles of the request to %h", reg_addr_q));
                    end
                end
                if (bus.reg_ack && reg_active && !reg_done) begin
                    if (!bus.reg_req) begin
                        fail("reg_ack rose after reg_req fell");
                    end
                    reg_done = 1;
                    reg_complete();
                    if (window_inflight) begin
                        window_inflight = 0;
                        window_settle_cycle = cycle + 3;
                    end
                    if (control_inflight) begin
                        control_inflight = 0;
                        control_settle_cycle = cycle + 3;
                    end
                end else if (bus.reg_ack && !reg_active && bus.reg_rst_n) begin
                    fail("reg_ack without a request");
                end
                if (reg_active && reg_done && !bus.reg_req && !bus.reg_ack) begin
                    reg_active = 0;
                    reg_done = 0;
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Queries for the tests
        // ---------------------------------------------------------------------

        // TLPs that can still be delivered: not blocked by a pause of their own
        // queue or of an earlier posted TLP of their function
        function int deliverable();
            int count;
            int posted;
            int first_blocked;
            count = 0;
            for (int q = 0; q < 2048*3; q++) begin
                if (queue_of[q].size() == 0) continue;
                if (!paused[q]) begin
                    first_blocked = 32'h7FFFFFFF;
                    posted = (q / 3) * 3;
                    if (q != posted && paused[posted] && queue_of[posted].size() != 0) begin
                        first_blocked = queue_of[posted][0].serial;
                    end
                    foreach (queue_of[q][i]) begin
                        if (queue_of[q][i].serial < first_blocked) count++;
                    end
                end
            end
            return count + (app_busy ? 1 : 0) + (rx_open ? 1 : 0);
        endfunction

        function int queued(int func, int cls);
            return queue_of[func * 3 + cls].size();
        endfunction

        function void check_balance(string where);
            longint owed [4];
            if (!credit_balanced()) begin
                for (int i = 0; i < 4; i++) owed[i] = taken[i] - returned[i];
                fail($sformatf("%s: credit not conserved, taken %s returned %s (owed %s)", where,
                               credit_text(taken), credit_text(returned), credit_text(owed)));
            end
        endfunction

        function new(virtual rxcm_tb_if bus);
            this.bus = bus;
            trace = $test$plusargs("trace");
            powered = 0;
            cycle = 0;
            charges = 0;
            charges_exact = 0;
            latency_window = 0;
            reg_done = 0;
            reg_ready_seen = 0;
            reg_launch_cycle = 0;
            reg_reset_edges = 0;
            control_inflight = 0;
            window_inflight = 0;
            window_settle_cycle = 0;
            reg_ready_always = 0;
            reg_across_reset = 0;
            reg_wait_edges = 0;
            enable_history = 0;
            reg_accesses = 0;
            errors = 0;
            resetting = 1;
            flushed = 0;
            open = 0;
            serial = 0;
            bank_headers = '{0, 0, 0, 0};
            latency_max = 0;
            latency_count = 0;
            delivered_count = 0;
            overflow_count = 0;
            space_known = 0;
            reg_active = 0;
            uncertain_addr = -1;
            ceiling_settle_cycle = 0;
            enable_check_cycle = -1;
            control_settle_cycle = -1;
            reset_release_cycle = 0;
            flush();
        endfunction

    endclass

endpackage
