// ---------------------------------------------------------------------
// rxcm_tb_bench.sv
// Link partner, application, register and reservation agents, tests
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package rxcm_tb_bench_pkg;
    import rxcm_tb_pkg::*;
    import rxcm_tb_model_pkg::*;

    class bench;

        // ---------------------------------------------------------------------
        // Construction and reporting
        // ---------------------------------------------------------------------

        virtual rxcm_tb_if bus;
        reference_model    model;

        function new(virtual rxcm_tb_if bus, reference_model model);
            this.bus = bus;
            this.model = model;
            link_busy = 0;
            manual_drive = 0;
            streaming = 0;
            flow_started = 0;
            serial = 0;
            pause_busy = 0;
            rsv_busy = 0;
            reg_busy = 0;
            traffic_on = 0;
            ready_percent = 100;
            for (int i = 0; i < 4; i++) begin
                available[i] = 0;
                advertised[i] = 0;
            end
        endfunction

        function void fail(string message);
            model.fail(message);
        endfunction

        task fatal(string message);
            model.fail(message);
            $display("BENCH FAIL (%0d errors)", model.errors);
            $finish;
        endtask

        task cycles(int count);
            repeat (count) @(posedge bus.core_clk);
        endtask

        task reg_cycles(int count);
            repeat (count) @(posedge bus.reg_clk);
        endtask

        // ---------------------------------------------------------------------
        // Link partner
        // ---------------------------------------------------------------------

        tlp     link_queue [$];
        bit     link_busy;
        bit     manual_drive;
        bit     flow_started;
        longint available [4];
        longint advertised [4];
        int     serial;

        // Outputs mean nothing until the reset has reached the credit logic,
        // which shows as cr_ready low once core_rst_n is released. Earlier,
        // a low cr_ready can be the simulator's initial value of the port,
        // since the reset reaches the credit flops three edges after the
        // pin. Gate-level runs start from any state.
        bit     reset_reached;

        function void track_credit();
            if (bus.core_rst_n === 1'b1 && bus.cr_ready === 1'b0) begin
                reset_reached = 1;
            end
            if (!reset_reached) begin
                return;
            end
            if (bus.cr_enable && !flow_started && bus.cr_ready) begin
                flow_started = 1;
                available[PH]  = bus.cr_init_ph;
                available[PD]  = bus.cr_init_pd;
                available[NPH] = bus.cr_init_nph;
                available[NPD] = bus.cr_init_npd;
                advertised = available;
            end else if (flow_started && (!bus.cr_enable || !bus.cr_ready)) begin
                flow_started = 0;
            end else if (flow_started) begin
                available[PH]  += bus.cr_ph_inc;
                available[PD]  += bus.cr_pd_inc;
                available[NPH] += bus.cr_nph_inc;
                available[NPD] += bus.cr_npd_inc;
                for (int i = 0; i < 4; i++) begin
                    if (available[i] > advertised[i]) begin
                        fail($sformatf("link partner holds %0d credits of type %0d, above the %0d advertised",
                                       available[i], i, advertised[i]));
                        available[i] = advertised[i];
                    end
                end
            end
        endfunction

        function bit credit_covers(tlp item);
            credit_t need;
            need = item.credit();
            if (item.ignore_credit || need == '0) return 1;
            if (!flow_started) return 0;
            for (int i = 0; i < 4; i++) begin
                if (available[i] < need[i]) return 0;
            end
            return 1;
        endfunction

        task link_driver();
            tlp item;
            credit_t need;
            forever begin
                @(posedge bus.core_clk);
                while (link_queue.size() != 0 && !manual_drive) begin
                    item = link_queue[0];
                    bus.ll_valid <= 0;
                    repeat (item.gap_before) @(posedge bus.core_clk);
                    while (!credit_covers(item) || manual_drive) begin
                        bus.ll_valid <= 0;
                        @(posedge bus.core_clk);
                    end
                    if (!item.ignore_credit) begin
                        need = item.credit();
                        for (int i = 0; i < 4; i++) available[i] -= need[i];
                    end
                    void'(link_queue.pop_front());
                    link_busy = 1;
                    for (int b = 0; b < item.beats(); b++) begin
                        bus.ll_valid  <= 1;
                        bus.ll_sop    <= item.beat_sop[b];
                        bus.ll_eop    <= item.beat_eop[b];
                        bus.ll_data   <= item.beat_data[b];
                        bus.ll_dwen   <= item.beat_dwen[b];
                        bus.ll_digest <= item.beat_eop[b] ? item.digest : random32();
                        @(posedge bus.core_clk);
                    end
                    link_busy = 0;
                end
                if (!manual_drive) begin
                    bus.ll_valid <= 0;
                    bus.ll_sop <= 0;
                    bus.ll_eop <= 0;
                end
            end
        endtask

        // One TLP driven at once, outside the queue
        task drive_now(tlp item);
            credit_t need;
            manual_drive = 1;
            while (link_busy || !credit_covers(item)) @(posedge bus.core_clk);
            if (!item.ignore_credit && flow_started) begin
                need = item.credit();
                for (int i = 0; i < 4; i++) available[i] -= need[i];
            end
            for (int b = 0; b < item.beats(); b++) begin
                bus.ll_valid  <= 1;
                bus.ll_sop    <= item.beat_sop[b];
                bus.ll_eop    <= item.beat_eop[b];
                bus.ll_data   <= item.beat_data[b];
                bus.ll_dwen   <= item.beat_dwen[b];
                bus.ll_digest <= item.digest;
                @(posedge bus.core_clk);
            end
            bus.ll_valid <= 0;
            bus.ll_sop <= 0;
            bus.ll_eop <= 0;
            manual_drive = 0;
        endtask

        function void send(tlp item);
            link_queue.push_back(item);
        endfunction

        task link_idle();
            int waited;
            waited = 0;
            while (link_queue.size() != 0 || link_busy) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > 8000) fatal("link partner stalled with TLPs queued (credit never returned)");
            end
            @(posedge bus.core_clk);
        endtask

        // ---------------------------------------------------------------------
        // Header-only stream
        // ---------------------------------------------------------------------

        // Messages to a rotation of functions, one in every cycle that holds a
        // PH credit. The step runs at each edge after track_credit, so that a
        // credit is spent in the cycle after it appears on cr_ph_inc.
        bit streaming;
        int stream_funcs [$];
        int stream_left;
        int stream_next;

        function void stream_step();
            tlp item;
            if (!streaming) return;
            if (stream_left == 0 || !flow_started || available[PH] == 0) begin
                bus.ll_valid <= 0;
                bus.ll_sop <= 0;
                bus.ll_eop <= 0;
                if (stream_left == 0) streaming = 0;
                return;
            end
            item = message(stream_funcs[stream_next]);
            stream_next = (stream_next + 1) % stream_funcs.size();
            stream_left--;
            available[PH] -= 1;
            bus.ll_valid  <= 1;
            bus.ll_sop    <= 1;
            bus.ll_eop    <= 1;
            bus.ll_data   <= item.beat_data[0];
            bus.ll_dwen   <= item.beat_dwen[0];
            bus.ll_digest <= item.digest;
        endfunction

        task stream(int funcs [], int count);
            link_idle();
            manual_drive = 1;
            stream_funcs = funcs;
            stream_left = count;
            stream_next = 0;
            streaming = 1;
            while (streaming) @(posedge bus.core_clk);
            manual_drive = 0;
        endtask

        // ---------------------------------------------------------------------
        // TLP factory
        // ---------------------------------------------------------------------

        function tlp finish_tlp(logic [127:0] header, bit digest_good);
            tlp item;
            item = new();
            item.header = header;
            item.build_beats(four_dword(header) ? 8'h0F : 8'h07);
            if (header[15]) item.seal_digest(digest_good);
            return item;
        endfunction

        function int next_serial();
            serial++;
            return serial;
        endfunction

        // header beat alone, with ll_eop
        function tlp header_beat_only(logic [127:0] header);
            tlp item;
            item = new();
            item.header = header;
            item.beat_data.push_back({128'h0, header});
            item.beat_dwen.push_back(four_dword(header) ? 8'h0F : 8'h07);
            item.beat_sop.push_back(1);
            item.beat_eop.push_back(1);
            return item;
        endfunction

        // sent without link credit
        function tlp unpaid(tlp item);
            item.ignore_credit = 1;
            return item;
        endfunction

        function tlp memory_write(int func, int length, bit wide = 0, bit digest = 1);
            return finish_tlp(memory_header(1, wide, func, length, next_serial(), digest), 1);
        endfunction

        function tlp memory_read(int func, bit wide = 0, bit digest = 0);
            return finish_tlp(memory_header(0, wide, func, 1 + random_below(128), next_serial(), digest), 1);
        endfunction

        function tlp config_read(int func);
            return finish_tlp(config_header(0, func, next_serial(), 1, 1), 1);
        endfunction

        function tlp config_write(int func, int length = 1);
            return finish_tlp(config_header(1, func, next_serial(), 0, length), 1);
        endfunction

        function tlp message(int func, bit digest = 0);
            return finish_tlp(message_header(0, func, 0, next_serial(), digest), 1);
        endfunction

        function tlp message_data(int func, int length);
            return finish_tlp(message_header(1, func, length, next_serial(), 1), 1);
        endfunction

        function tlp completion(int tag, int length, bit digest = 0);
            return finish_tlp(completion_header(length != 0, tag, length, next_serial(), digest), 1);
        endfunction

        function tlp random_tlp(int func);
            case (random_below(6))
                0:       return memory_write(func, 1 + random_below(64), random_below(2), random_below(2));
                1:       return memory_write(func, 64, random_below(2), 1);
                2:       return memory_read(func, random_below(2), random_below(2));
                3:       return message(func, random_below(2));
                4:       return random_below(2) ? config_read(func) : config_write(func);
                default: return message_data(func, 1 + random_below(64));
            endcase
        endfunction

        // ---------------------------------------------------------------------
        // Application sink
        // ---------------------------------------------------------------------

        int ready_percent;
        bit pause_busy;

        function void drive_ready();
            bus.app_ready <= (random_below(100) < ready_percent);
        endfunction

        task pause(int func, int cls, bit set);
            while (pause_busy) @(posedge bus.core_clk);
            pause_busy = 1;
            bus.app_pause_valid <= 1;
            bus.app_pause_func  <= 11'(func);
            bus.app_pause_class <= 2'(cls);
            bus.app_pause_set   <= set;
            @(posedge bus.core_clk);
            bus.app_pause_valid <= 0;
            pause_busy = 0;
        endtask

        // Resume updates of one posted queue in every cycle until stopped
        bit resuming;

        task resume_flood(int func);
            while (pause_busy) @(posedge bus.core_clk);
            pause_busy = 1;
            resuming = 1;
            fork
                begin
                    while (resuming) begin
                        bus.app_pause_valid <= 1;
                        bus.app_pause_func  <= 11'(func);
                        bus.app_pause_class <= 2'(CLASS_POSTED);
                        bus.app_pause_set   <= 0;
                        @(posedge bus.core_clk);
                    end
                    bus.app_pause_valid <= 0;
                    @(posedge bus.core_clk);
                    pause_busy = 0;
                end
            join_none
        endtask

        task resume_flood_stop();
            resuming = 0;
            while (pause_busy) @(posedge bus.core_clk);
        endtask

        // ---------------------------------------------------------------------
        // Reservation agent
        // ---------------------------------------------------------------------

        bit rsv_busy;

        task rsv_request(bit release_tag, int tag, int func, int length, output bit granted);
            int waited;
            while (rsv_busy) @(posedge bus.core_clk);
            rsv_busy = 1;
            bus.rsv_valid   <= 1;
            bus.rsv_release <= release_tag;
            bus.rsv_tag     <= 10'(tag);
            bus.rsv_func    <= 11'(func);
            bus.rsv_len     <= 8'(length);
            waited = 0;
            do begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > 2000) fatal("rsv_ready never accepted a request");
            end while (!bus.rsv_ready);
            bus.rsv_valid <= 0;
            repeat (RESPONSE_CYCLES) @(posedge bus.core_clk);
            granted = bus.rsv_resp_granted;
            rsv_busy = 0;
        endtask

        task reserve(int tag, int func, int length, bit expect_grant);
            bit granted;
            rsv_request(0, tag, func, length, granted);
            if (granted != expect_grant) begin
                fail($sformatf("reservation of tag %0d func %0d length %0d: granted %0d, expected %0d",
                               tag, func, length, granted, expect_grant));
            end
        endtask

        task release_tag(int tag, bit expect_grant);
            bit granted;
            rsv_request(1, tag, 0, 0, granted);
            if (granted != expect_grant) begin
                fail($sformatf("release of tag %0d: granted %0d, expected %0d", tag, granted, expect_grant));
            end
        endtask

        // Two requests accepted in consecutive cycles. The model checks both
        // outcomes, and the second is also returned.
        task reserve_pair(int first_tag, int first_func, int first_length,
                          int second_tag, int second_func, int second_length, output bit granted);
            while (rsv_busy) @(posedge bus.core_clk);
            rsv_busy = 1;
            while (bus.rsv_ready !== 1'b1) @(posedge bus.core_clk);
            bus.rsv_valid   <= 1;
            bus.rsv_release <= 0;
            bus.rsv_tag     <= 10'(first_tag);
            bus.rsv_func    <= 11'(first_func);
            bus.rsv_len     <= 8'(first_length);
            @(posedge bus.core_clk);
            if (!bus.rsv_ready) fatal("first of two reservations not accepted at once");
            bus.rsv_tag     <= 10'(second_tag);
            bus.rsv_func    <= 11'(second_func);
            bus.rsv_len     <= 8'(second_length);
            @(posedge bus.core_clk);
            if (!bus.rsv_ready) fatal("second of two reservations not accepted in the next cycle");
            bus.rsv_valid <= 0;
            repeat (RESPONSE_CYCLES) @(posedge bus.core_clk);
            granted = bus.rsv_resp_granted;
            rsv_busy = 0;
        endtask

        // ---------------------------------------------------------------------
        // Register master
        // ---------------------------------------------------------------------

        bit reg_busy;
        int reg_edges;

        task reg_access(bit write, logic [11:0] address, logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
            int waited;
            while (reg_busy) @(posedge bus.reg_clk);
            reg_busy = 1;
            bus.reg_req   <= 1;
            bus.reg_write <= write;
            bus.reg_addr  <= address;
            bus.reg_wdata <= data;
            waited = 0;
            do begin
                @(posedge bus.reg_clk);
                waited++;
                if (waited > 400) fatal($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
            end while (!bus.reg_ack);
            reg_edges = waited;
            rdata = bus.reg_rdata;
            error = bus.reg_error;
            bus.reg_req <= 0;
            waited = 0;
            do begin
                @(posedge bus.reg_clk);
                waited++;
                if (waited > 400) fatal("reg_ack never fell");
            end while (bus.reg_ack);
            reg_busy = 0;
        endtask

        task reg_write_expect(logic [11:0] address, logic [31:0] data, bit expect_error);
            logic [31:0] rdata;
            bit error;
            reg_access(1, address, data, rdata, error);
            if (error != expect_error) begin
                fail($sformatf("write of %h to %h: reg_error %0d, expected %0d", data, address, error, expect_error));
            end
        endtask

        task reg_set(logic [11:0] address, logic [31:0] data);
            reg_write_expect(address, data, 0);
        endtask

        task reg_read(logic [11:0] address, output logic [31:0] data);
            bit error;
            reg_access(0, address, '0, data, error);
        endtask

        task reg_check(logic [11:0] address, logic [31:0] expected);
            logic [31:0] data;
            reg_read(address, data);
            if (data != expected) begin
                fail($sformatf("register %h reads %h, expected %h", address, data, expected));
            end
        endtask

        // ---------------------------------------------------------------------
        // Configuration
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

        task set_windows(int ph, int pd, int nph, int npd);
            reg_set(ADDR_WINDOW_P, 32'(pd) << 16 | 32'(ph));
            reg_set(ADDR_WINDOW_NP, 32'(npd) << 16 | 32'(nph));
        endtask

        task set_pools(int posted, int nonposted);
            for (int b = 0; b < 4; b++) begin
                reg_set(ADDR_POOL + 12'(4 * b), 32'(nonposted) << 8 | 32'(posted));
            end
        endtask

        task set_completion_space(int bank, int headers, int rows);
            reg_set(ADDR_CPL_SPACE + 12'(4 * bank), 32'(rows) << 8 | 32'(headers));
        endtask

        task set_profile(int profile, int min_posted, int min_nonposted,
                         int ceiling_posted, int ceiling_nonposted);
            reg_set(ADDR_MIN + 12'(4 * profile), 32'(min_nonposted) << 8 | 32'(min_posted));
            reg_set(ADDR_CEILING + 12'(4 * profile), 32'(ceiling_nonposted) << 8 | 32'(ceiling_posted));
        endtask

        task assign_profile(int func, int profile);
            reg_set(ADDR_SELECT, 32'(func));
            reg_set(ADDR_PROFILE, 32'(profile));
        endtask

        task enable_flow();
            reg_set(ADDR_CONTROL, 1);
            cycles(4);
            if (!bus.cr_enable) fatal("cr_enable low after a successful enable");
        endtask

        task disable_flow();
            reg_set(ADDR_CONTROL, 0);
            cycles(4);
        endtask

        // Base limits: fit every bank with room to spare
        task base_config();
            set_windows(16, 64, 8, 4);
            set_pools(2, 1);
            for (int b = 0; b < 4; b++) set_completion_space(b, 9, 17);
            set_profile(0, 0, 0, 2, 1);
            set_profile(1, 1, 1, 3, 2);
            assign_profile(3, 1);
            assign_profile(1536 + 3, 1);
        endtask

        // ---------------------------------------------------------------------
        // Reset and waiting
        // ---------------------------------------------------------------------

        task wait_ready(int limit = 1000);
            int waited;
            waited = 0;
            while (bus.cr_ready !== 1'b1) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > limit) fatal("cr_ready did not rise after a core reset");
            end
        endtask

        task power_up();
            bus.core_rst_n = 0;
            bus.reg_rst_n = 0;
            reg_cycles(5);
            #0.3;
            bus.reg_rst_n = 1;
            #0.2;
            bus.core_rst_n = 1;
            wait_ready();
            cycles(2);
        endtask

        task core_reset_pulse(int hold_cycles);
            #0.3;
            bus.core_rst_n = 0;
            link_queue.delete();
            cycles(hold_cycles);
            #0.25;
            bus.core_rst_n = 1;
        endtask

        // Everything deliverable has been delivered and its credit returned
        task drain(string where, int limit = 8000);
            wait_delivered(where, limit);
            cycles(CREDIT_RETURN_CYCLES + 24);
            if (model.outstanding == 0) model.check_balance(where);
        endtask

        // Every deliverable TLP delivered, without waiting for its credit
        task wait_delivered(string where, int limit = 8000);
            int waited;
            link_idle();
            waited = 0;
            while (model.deliverable() != 0) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > limit) begin
                    fatal($sformatf("%s: %0d TLPs not delivered after %0d cycles", where, model.deliverable(), limit));
                end
            end
        endtask

        task expect_queued(int func, int cls, int count, string where);
            if (model.queued(func, cls) != count) begin
                fail($sformatf("%s: function %0d class %0d holds %0d TLPs, expected %0d", where, func, cls,
                               model.queued(func, cls), count));
            end
        endtask

        task expect_available(int index, longint count, string where);
            if (available[index] != count) begin
                fail($sformatf("%s: link partner holds %0d credits of type %0d, expected %0d", where,
                               available[index], index, count));
            end
        endtask

        task read_counter(logic [11:0] address, logic [31:0] expected);
            reg_check(address, expected);
            reg_set(address, 0);
        endtask

        // ---------------------------------------------------------------------
        // workload
        // ---------------------------------------------------------------------

        task test_workload();
            int first;
            int last;
            real per_tlp;
            int func;

            set_windows(8, 128, 2, 2);
            set_pools(4, 0);
            set_profile(0, 0, 0, 4, 0);
            enable_flow();

            first = model.delivered_count;
            for (int i = 0; i < 240; i++) begin
                func = (i % 4) * 512 + ((i / 4) * 37) % 512;
                send(memory_write(func, 64, (i % 3) == 0, (i % 2) == 0));
            end
            drain("workload");
            last = model.delivered_count;
            if (last - first != 240) fail($sformatf("workload delivered %0d of 240 writes", last - first));
            per_tlp = real'(model.delivered_cycle[first + 220] - model.delivered_cycle[first + 20]) / 200.0;
            $display("FIGURE wr256_cycles_per_tlp %0.2f", per_tlp);
            if (per_tlp > 9.0) fail($sformatf("256-byte writes leave every %0.2f cycles, the specification gives 9", per_tlp));
        endtask

        // ---------------------------------------------------------------------
        // header_only
        // ---------------------------------------------------------------------

        function real rate(int first, int count);
            return real'(model.delivered_cycle[first + count] - model.delivered_cycle[first]) / real'(count);
        endfunction

        // Messages to a rotation of functions at one a cycle; the rate over
        // the stream less its first 100 and last 16 TLPs
        task paced(string what, int funcs [], int count, inout real worst);
            int first;
            real measured;
            first = model.delivered_count;
            stream(funcs, count);
            drain($sformatf("header_only %s", what));
            measured = rate(first + 100, count - 116);
            $display("header_only: %s at one a cycle %0.3f cycles per TLP", what, measured);
            if (measured > worst) worst = measured;
        endtask

        // Short queues in eight rounds. Each round takes two functions of a
        // group g (g = 0, 2, ..., 14), one of group g + 1 and one of group
        // g + 9 of bank 0, at positions in their groups that change from
        // round to round, and a paused function of group g + 4 that holds
        // 10 entries more in each round, so that the rounds use every entry
        // and its pause update is the last one, in a group between those
        // of the round. First 80 messages to the four in runs of one to
        // three, one in every cycle that holds a PH credit, so that queues
        // run out while their picks are on their way. Then, twice, one to
        // four messages to each behind back-pressure, so that queues run
        // out at different turns, then 60 messages to one of them back to
        // back, and three to six to one of them alone behind back-pressure,
        // both of which must leave one a cycle. The bank's round-robin
        // turns are checked throughout.
        task short_queues();
            int funcs [4];
            int order [$];
            int func;
            int length;
            int group;
            int filler;
            int start;
            real speed;
            for (int round = 0; round < 8; round++) begin
                group = 2 * round;
                funcs[0] = 32 * group + (3 + 5 * round) % 32;
                funcs[1] = 32 * group + (20 + 5 * round) % 32;
                funcs[2] = 32 * (group + 1) + (5 + 7 * round) % 32;
                funcs[3] = 32 * ((group + 9) % 16) + (12 + 3 * round) % 32;
                filler = 32 * ((group + 4) % 16) + 8;
                pause(filler, CLASS_POSTED, 1);
                for (int i = 0; i < 10 * round; i++) send(message(filler));
                link_idle();
                cycles(40);

                order.delete();
                func = -1;
                while (order.size() < 80) begin
                    int next;
                    next = funcs[random_below(4)];
                    if (next == func) continue;
                    func = next;
                    length = 1 + random_below(3);
                    for (int k = 0; k < length; k++) order.push_back(func);
                end
                model.start_turns();
                stream(order, order.size());
                wait_delivered("short queues");

                for (int phase = 0; phase < 2; phase++) begin
                    ready_percent = 0;
                    for (int i = 0; i < 4; i++) begin
                        foreach (funcs[k]) begin
                            if (i < 1 + (k + round + phase) % 4) send(message(funcs[k]));
                        end
                    end
                    link_idle();
                    cycles(30);
                    ready_percent = 100;
                    wait_delivered("short queues behind back-pressure");
                end
                // one of the four back to back, one message a cycle, so that
                // its queue holds about as many entries as its picks in
                // flight
                order.delete();
                for (int i = 0; i < 60; i++) order.push_back(funcs[(round + 1) % 4]);
                start = model.delivered_count;
                stream(order, order.size());
                wait_delivered("one short queue back to back");
                speed = rate(start + 10, 40);
                if (speed > 1.0) begin
                    fail($sformatf("short queues, round %0d: function %0d back to back leaves every %0.3f cycles",
                                   round, funcs[(round + 1) % 4], speed));
                end

                length = 3 + round % 4;
                ready_percent = 0;
                for (int i = 0; i < length; i++) send(message(funcs[round % 4]));
                link_idle();
                cycles(30);
                start = model.delivered_count;
                ready_percent = 100;
                wait_delivered("one short queue behind back-pressure");
                speed = rate(start, length - 1);
                if (speed > 1.0) begin
                    fail($sformatf("short queues, round %0d: %0d messages of function %0d held back leave every %0.3f cycles",
                                   round, length, funcs[round % 4], speed));
                end
                if (model.turn_errors != 0) begin
                    fail($sformatf("short queues, round %0d: %0d header beats out of turn", round, model.turn_errors));
                end
                model.turn_check = 0;
                pause(filler, CLASS_POSTED, 0);
                drain("short queues, paused entries resumed");
            end
        endtask

        task test_header_only();
            int start;
            real single;
            real rotation;
            real group;
            real mixed;
            int func;
            int newcomer;
            int waited;
            int spread [] = '{3, 20, 37};
            int order3 [];
            int tenth [$];
            int pattern [] = '{3, 3, 64, 130, 65, 3, 200, 3, 66, 131};

            // Header windows split the entries evenly, so that credit does not
            // limit the rotation, which is half reads.
            set_windows(48, 2, rxcm_pkg::HDR_ENTRIES - 48, 1);
            reg_check(ADDR_STATUS, 32'h1D);
            enable_flow();

            // One function back to back, while idle functions of the other
            // 15 groups of its bank are paused in turn. A pause is no reason
            // for the pick to leave the function's group, so no slot is lost.
            start = model.delivered_count;
            for (int i = 0; i < 500; i++) send(message(5));
            for (int i = 0; i < 45; i++) begin
                cycles(9);
                pause(32 * (1 + i % 15) + 8, CLASS_POSTED, 1);
            end
            drain("header_only one function");
            for (int g = 1; g < 16; g++) pause(32 * g + 8, CLASS_POSTED, 0);
            single = rate(start + 50, 400);
            $display("header_only: one function %0.3f cycles per TLP", single);

            // rotation over one enqueue memory
            start = model.delivered_count;
            for (int i = 0; i < 500; i++) begin
                func = (i % 4) * 4;
                send((i / 4) % 2 == 0 ? message(func) : memory_read(func));
            end
            drain("header_only rotation");
            rotation = rate(start + 50, 400);
            $display("header_only: rotation over functions 0, 4, 8 and 12 %0.3f cycles per TLP", rotation);

            // rotation in group 2 after function 82 emptied
            send(message(82));
            drain("header_only function 82");
            start = model.delivered_count;
            for (int i = 0; i < 300; i++) send(message(64 + 4 * (i % 4)));
            drain("header_only rotation in group 2");
            group = rate(start + 50, 200);
            $display("header_only: rotation over functions 64, 68, 72 and 76 %0.3f cycles per TLP", group);
            if (group > rotation) rotation = group;

            // rotation over three function groups, each credit spent at once
            disable_flow();
            cycles(60);
            set_windows(90, 1, 1, 1);
            enable_flow();
            start = model.delivered_count;
            stream(spread, 400);
            drain("header_only rotation over groups");
            group = rate(start + 100, 250);
            $display("header_only: rotation over functions 3, 20 and 37 %0.3f cycles per TLP", group);
            if (group > rotation) rotation = group;

            // Function 3 back to back, with one TLP of another function of
            // the bank in every tenth cycle: function 20 each time, then a new
            // function each time, 37 apart. The other function's queue runs
            // out while its pick is on its way.
            tenth.delete();
            for (int i = 0; i < 1500; i++) tenth.push_back(i % 10 == 9 ? 20 : 3);
            start = model.delivered_count;
            stream(tenth, 1500);
            drain("header_only function 20 every tenth TLP");
            group = rate(start + 100, 1300);
            $display("header_only: function 3 with function 20 every tenth TLP %0.3f cycles per TLP", group);
            if (group > rotation) rotation = group;
            tenth.delete();
            func = 20;
            for (int i = 0; i < 1500; i++) begin
                if (i % 10 != 9) begin
                    tenth.push_back(3);
                end else begin
                    tenth.push_back(func);
                    func = (func + 37) % 512;
                    if (func == 3) func = (func + 37) % 512;
                end
            end
            start = model.delivered_count;
            stream(tenth, 1500);
            drain("header_only a new function every tenth TLP");
            group = rate(start + 100, 1300);
            $display("header_only: function 3 with a new function every tenth TLP %0.3f cycles per TLP", group);
            if (group > rotation) rotation = group;

            // The same, to functions 40 and 77, while the posted queue of 42
            // (group 1, with 40) is paused and empty and the idle posted
            // queue of 41 (group 1) gets a resume update in every cycle.
            // Neither update makes a queue of group 1 eligible, so after the
            // pick of 40's only TLP the next turn is function 3's again.
            pause(42, CLASS_POSTED, 1);
            cycles(9);
            resume_flood(41);
            tenth.delete();
            for (int i = 0; i < 1500; i++) tenth.push_back(i % 10 == 8 ? 40 : i % 10 == 9 ? 77 : 3);
            start = model.delivered_count;
            stream(tenth, 1500);
            wait_delivered("header_only 40 and 77 beside a paused 42 and resume updates of 41");
            resume_flood_stop();
            drain("header_only 40 and 77 beside a paused 42 and resume updates of 41");
            pause(42, CLASS_POSTED, 0);
            group = rate(start + 150, 1334);
            $display("header_only: function 3 with 40 and 77 every tenth TLP, 42 paused, resume updates of 41 %0.3f cycles per TLP",
                     group);
            if (group > rotation) rotation = group;

            // Streams that keep every queue at one or two TLPs, so that most
            // picks spend their queue and the next TLP of a function refills
            // it while its pick is on its way: one function, two functions
            // of one group, and two of two groups.
            paced("function 5", '{5}, 600, rotation);
            paced("functions 40 and 44", '{40, 44}, 600, rotation);
            paced("functions 3 and 77", '{3, 77}, 600, rotation);

            // Newcomers of groups 2 and 6 beside function 3 of group 0 and
            // 130 of group 4, one message a cycle
            tenth.delete();
            for (int i = 0; i < 1500; i++) tenth.push_back(pattern[i % 10]);
            paced("functions 3, 64, 130, 65, 200, 66 and 131 in turn", tenth, 1500, rotation);

            // Function 5's paused posted queue fills with 3 to 9 messages and
            // drains at one a cycle once resumed, from entries that move
            // round the free list with messages of function 6 between rounds
            for (int round = 0; round < 14; round++) begin
                int count;
                int first;
                int span;
                count = 3 + round % 7;
                pause(5, CLASS_POSTED, 1);
                for (int i = 0; i < count; i++) send(message(5));
                for (int i = 0; i < 5 * round % 11; i++) send(message(6));
                link_idle();
                cycles(40);
                first = model.delivered_count;
                pause(5, CLASS_POSTED, 0);
                wait_delivered("a resumed queue drains", 400);
                span = model.delivered_cycle[first + count - 1] - model.delivered_cycle[first];
                if (span != count - 1) begin
                    fail($sformatf("header_only: %0d messages of resumed function 5 left over %0d cycles", count, span + 1));
                end
            end

            // 267, 285 and 412 in turn, with and without resume updates of
            // the idle queue of 348 in every cycle
            order3 = '{267, 285, 412};
            start = model.delivered_count;
            stream(order3, 400);
            drain("header_only 267, 285 and 412");
            group = rate(start + 100, 250);
            $display("header_only: rotation over functions 267, 285 and 412 %0.3f cycles per TLP", group);
            if (group > rotation) rotation = group;
            resume_flood(348);
            start = model.delivered_count;
            stream(order3, 900);
            wait_delivered("header_only 267, 285 and 412 with resume updates");
            resume_flood_stop();
            drain("header_only 267, 285 and 412 with resume updates");
            group = rate(start + 100, 700);
            $display("header_only: rotation over functions 267, 285 and 412 with resume updates of 348 %0.3f cycles per TLP",
                     group);
            if (group > rotation) rotation = group;

            short_queues();

            $display("FIGURE hdr_cycles_per_tlp %0.3f", single > rotation ? single : rotation);
            if (single > 1.0) fail($sformatf("one function's header-only TLPs leave every %0.3f cycles", single));
            if (rotation > 1.0) fail($sformatf("header-only TLPs in rotation leave every %0.3f cycles", rotation));

            // Functions 0 to 11 hold three messages each behind back-pressure
            // when function 21 of their group gets one. Round robin serves it
            // within one rotation, after at most 10 picks already made.
            ready_percent = 0;
            for (int i = 0; i < 3; i++) begin
                for (int k = 0; k < 12; k++) send(message(k));
            end
            link_idle();
            cycles(20);
            send(message(21));
            link_idle();
            cycles(20);
            start = model.delivered_count;
            ready_percent = 100;
            waited = 0;
            while (model.queued(21, CLASS_POSTED) != 0) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > 2000) fatal("function 21 never delivered beside a busy group");
            end
            newcomer = model.delivered_count - start;
            $display("header_only: function 21 delivered as header beat %0d of its bank", newcomer);
            if (newcomer > 12 + 10) fail($sformatf("function 21 waited for %0d header beats beside 12 busy functions", newcomer));
            drain("newcomer to a busy group");

            // Functions 1124 (group 3) and 1274 (group 7) of bank 2, paused,
            // get three, four and then five messages each in turn in an idle
            // bank, so that their queues take entries 0 to 9 alternately, and
            // are resumed together. Both queues run out at once and must
            // leave one a cycle.
            for (int length = 3; length <= 5; length++) begin
                send(message(1124));
                wait_delivered("entry chosen ahead");
                cycles(20);
                pause(1124, CLASS_POSTED, 1);
                pause(1274, CLASS_POSTED, 1);
                cycles(8);
                for (int i = 0; i < length; i++) begin
                    send(message(1274));
                    send(message(1124));
                end
                link_idle();
                cycles(30);
                start = model.delivered_count;
                pause(1274, CLASS_POSTED, 0);
                pause(1124, CLASS_POSTED, 0);
                wait_delivered("two paused short queues");
                mixed = rate(start, 2 * length - 1);
                if (mixed > 1.0) begin
                    fail($sformatf("%0d messages each of functions 1124 and 1274 resumed together leave every %0.3f cycles",
                                   length, mixed));
                end
            end
            drain("two paused short queues");

            // One function alternating reads and completions without data
            disable_flow();
            cycles(60);
            set_windows(8, 2, 40, 1);
            set_completion_space(0, 40, 40);
            enable_flow();
            for (int t = 0; t < 40; t++) reserve(600 + t, 5, 1, 1);
            start = model.delivered_count;
            for (int t = 0; t < 40; t++) begin
                send(memory_read(5));
                send(completion(600 + t, 0));
            end
            drain("reads and completions of one function");
            mixed = rate(start + 10, 60);
            $display("header_only: reads and completions of one function %0.3f cycles per TLP", mixed);
            if (mixed > 1.0) fail($sformatf("one function's reads and completions leave every %0.3f cycles", mixed));
        endtask

        // ---------------------------------------------------------------------
        // latency
        // ---------------------------------------------------------------------

        task send_alone(tlp item);
            int previous;
            int waited;
            previous = model.delivered_count;
            send(item);
            waited = 0;
            while (model.delivered_count == previous) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > 2000) fatal("latency: TLP never delivered");
            end
            cycles(30);
        endtask

        task test_latency();
            int funcs [6] = '{0, 517, 1030, 1547, 2047, 3};
            base_config();
            enable_flow();
            model.latency_window = 1;
            foreach (funcs[i]) begin
                send_alone(message(funcs[i]));
                send_alone(memory_read(funcs[i], i % 2));
                send_alone(memory_write(funcs[i], 1 + 12 * i, i % 2, 1));
                send_alone(memory_write(funcs[i], 64, 0, 0));
                send_alone(config_write(funcs[i]));
                send_alone(config_read(funcs[i]));
                send_alone(message_data(funcs[i], 8 * (i + 1)));
                reserve(100 + i, funcs[i], 32, 1);
                send_alone(completion(100 + i, 16, 1));
                send_alone(completion(100 + i, 16, 0));
            end
            model.latency_window = 0;
            drain("latency");
            if (model.latency_count != 54) fail($sformatf("latency measured on %0d of 54 TLPs", model.latency_count));
            if (model.latency_max > LATENCY_BUILT) begin
                fail($sformatf("header latency %0d cycles, more than the %0d that the plan's stages add up to",
                               model.latency_max, LATENCY_BUILT));
            end
            if (model.latency_max > LATENCY_LIMIT) begin
                fail($sformatf("header latency %0d cycles, limit %0d", model.latency_max, LATENCY_LIMIT));
            end
            $display("FIGURE header_latency_cycles %0d", model.latency_max);

            // Function 70 of group 2, then 130 of group 4 in the next cycle,
            // then 90 of group 2 0 to 8 cycles later, while 80 holds group 2's
            // posted queue paused. The append of 90 comes while the pick of
            // 70, alone in its group, is in flight, and the next pick has
            // moved on to group 4. Each must keep the latency of a TLP alone.
            pause(80, CLASS_POSTED, 1);
            cycles(8);
            model.latency_max = 0;
            model.latency_window = 1;
            for (int gap = 0; gap <= 8; gap++) begin
                tlp late;
                late = message(90);
                late.gap_before = gap;
                send(message(70));
                send(message(130));
                send(late);
                wait_delivered("three messages into an idle bank", 200);
                cycles(12);
            end
            model.latency_window = 0;
            if (model.latency_max > LATENCY_BUILT) begin
                fail($sformatf("header latency %0d cycles for three messages into an idle bank, built %0d",
                               model.latency_max, LATENCY_BUILT));
            end
            pause(80, CLASS_POSTED, 0);
            drain("three messages into an idle bank");
        endtask

        // ---------------------------------------------------------------------
        // ordering
        // ---------------------------------------------------------------------

        task pause_toggler(int funcs [], int duration);
            int func;
            int cls;
            for (int t = 0; t < duration; t += 40) begin
                func = funcs[random_below(funcs.size())];
                cls = random_below(3);
                pause(func, cls, 1);
                cycles(20 + random_below(120));
                pause(func, cls, 0);
                cycles(random_below(40));
            end
        endtask

        task test_ordering();
            int f;
            int g;
            int funcs [] = '{517, 1029, 6, 1542};
            int paused_funcs [] = '{31, 177, 224, 232};
            int completing_funcs [] = '{35, 62, 435};
            int group_funcs [] = '{5, 18, 29};
            int spread_funcs [] = '{0, 40, 227};
            int low_funcs [] = '{10, 26, 58};
            f = 517;
            g = 1029;
            round_robin();
            base_config();
            enable_flow();

            // non-posted paused: posted and completions pass it
            pause(f, CLASS_NONPOSTED, 1);
            cycles(8);
            for (int i = 0; i < 3; i++) send(memory_read(f));
            send(memory_write(f, 16));
            send(memory_write(f, 16));
            reserve(1, f, 16, 1);
            reserve(2, f, 16, 1);
            send(completion(1, 16));
            send(completion(2, 16, 1));
            send(message_data(g, 8));
            drain("ordering with non-posted paused");
            cycles(100);
            expect_queued(f, CLASS_NONPOSTED, 3, "non-posted paused");
            pause(f, CLASS_NONPOSTED, 0);
            drain("ordering after non-posted resumed");

            // posted paused: later non-posted and completions wait behind it
            pause(f, CLASS_POSTED, 1);
            cycles(8);
            send(memory_write(f, 16));
            send(message(f));
            send(memory_read(f));
            send(config_read(f));
            reserve(3, f, 8, 1);
            send(completion(3, 8));
            send(config_write(f));
            send(memory_write(f, 4));
            send(memory_read(g));
            send(memory_write(g, 40));
            drain("ordering with posted paused");
            cycles(100);
            expect_queued(f, CLASS_POSTED, 3, "posted paused");
            expect_queued(f, CLASS_NONPOSTED, 3, "posted paused");
            expect_queued(f, CLASS_COMPLETION, 1, "posted paused");
            pause(f, CLASS_POSTED, 0);
            drain("ordering after posted resumed");

            // completions paused: posted and non-posted flow
            pause(f, CLASS_COMPLETION, 1);
            cycles(8);
            reserve(4, f, 8, 1);
            reserve(5, f, 0, 0);
            reserve(5, f, 1, 1);
            send(completion(4, 8));
            send(memory_write(f, 8));
            send(memory_read(f));
            send(completion(5, 0));
            drain("ordering with completions paused");
            cycles(100);
            expect_queued(f, CLASS_COMPLETION, 2, "completions paused");
            pause(f, CLASS_COMPLETION, 0);
            drain("ordering after completions resumed");

            // class 3 ignored, and the later of two updates wins
            pause(f, 3, 1);
            pause(g, CLASS_POSTED, 1);
            pause(g, CLASS_POSTED, 0);
            pause(g, CLASS_NONPOSTED, 0);
            pause(g, CLASS_NONPOSTED, 1);
            cycles(8);
            send(message(f));
            send(memory_read(f));
            send(message(g));
            send(memory_read(g));
            drain("updates in consecutive cycles");
            cycles(60);
            expect_queued(g, CLASS_NONPOSTED, 1, "pause after resume");
            pause(g, CLASS_NONPOSTED, 0);
            drain("after the last resume");

            // mixed traffic with pauses per class and back-pressure
            ready_percent = 60;
            fork
                pause_toggler(funcs, 2000);
                begin
                    for (int i = 0; i < 200; i++) begin
                        send(random_tlp(funcs[random_below(4)]));
                        if (i % 20 == 19) link_idle();
                    end
                end
            join
            ready_percent = 100;
            drain("ordering mixed");

            // every function's posted and non-posted queue, beside paused ones
            disable_flow();
            cycles(60);
            set_windows(40, 64, 40, 4);
            enable_flow();
            for (int b = 0; b < 4; b++) begin
                pause(b * 512 + 511, CLASS_POSTED, 1);
                pause(b * 512 + 510, CLASS_NONPOSTED, 1);
            end
            cycles(8);
            for (int b = 0; b < 4; b++) begin
                reserve(900 + b, b * 512 + 510, 8, 1);
                reserve(904 + b, b * 512 + 511, 8, 1);
                send(completion(900 + b, 8));
                send(completion(904 + b, 8));
            end
            for (int i = 0; i < 2048; i++) begin
                send(message(i));
                send(memory_read(i));
            end
            wait_delivered("every function");
            for (int b = 0; b < 4; b++) begin
                expect_queued(b * 512 + 511, CLASS_POSTED, 1, "every function");
                expect_queued(b * 512 + 510, CLASS_NONPOSTED, 1, "every function");
                pause(b * 512 + 511, CLASS_POSTED, 0);
                pause(b * 512 + 510, CLASS_NONPOSTED, 0);
            end
            drain("every function");

            // single queues in other function groups, completion pauses last
            pause(260, CLASS_POSTED, 1);
            pause(1060, CLASS_POSTED, 1);
            pause(636, CLASS_NONPOSTED, 1);
            pause(1165, CLASS_NONPOSTED, 1);
            pause(748, CLASS_COMPLETION, 1);
            pause(1360, CLASS_COMPLETION, 1);
            cycles(8);
            reserve(910, 748, 8, 1);
            reserve(911, 387, 8, 1);
            reserve(917, 1360, 8, 1);
            send(message(260));
            send(message(1060));
            send(memory_read(636));
            send(memory_read(1165));
            send(completion(910, 8));
            send(completion(911, 8));
            send(completion(917, 8));
            wait_delivered("single queues paused");
            cycles(40);
            expect_queued(260, CLASS_POSTED, 1, "single queues paused");
            expect_queued(1060, CLASS_POSTED, 1, "single queues paused");
            expect_queued(636, CLASS_NONPOSTED, 1, "single queues paused");
            expect_queued(1165, CLASS_NONPOSTED, 1, "single queues paused");
            expect_queued(748, CLASS_COMPLETION, 1, "single queues paused");
            expect_queued(1360, CLASS_COMPLETION, 1, "single queues paused");

            // The non-posted and completion queues are resumed first, so
            // their delivery must not wait for a posted TLP of the bank.
            pause(1165, CLASS_NONPOSTED, 0);
            pause(748, CLASS_COMPLETION, 0);
            pause(1360, CLASS_COMPLETION, 0);
            wait_delivered("single queues resumed");
            pause(260, CLASS_POSTED, 0);
            pause(1060, CLASS_POSTED, 0);
            pause(636, CLASS_NONPOSTED, 0);
            drain("single queues resumed");

            // A pause of function 42 holds only its own queue, not those of
            // functions 10, 26 and 58, which share its bits [3:0], nor the
            // completion queue of function 1821 in bank 3
            reserve(916, 1821, 8, 1);
            pause(42, CLASS_POSTED, 1);
            cycles(8);
            send(message(42));
            foreach (low_funcs[i]) send(message(low_funcs[i]));
            send(completion(916, 8));
            wait_delivered("pause of function 42", 200);
            expect_queued(42, CLASS_POSTED, 1, "pause of function 42");
            pause(42, CLASS_POSTED, 0);
            drain("function 42 resumed");

            // Bank 0 picks beside paused queues. A pick that merged two
            // functions (18 and 29 into 31) or two groups (function 40 into
            // group 7 as 232) lands on a paused queue.
            foreach (paused_funcs[i]) pause(paused_funcs[i], CLASS_POSTED, 1);
            pause(312, CLASS_COMPLETION, 1);
            cycles(8);
            reserve(912, 312, 8, 1);
            for (int i = 0; i < 3; i++) reserve(913 + i, completing_funcs[i], 8, 1);
            foreach (paused_funcs[i]) begin
                send(message(paused_funcs[i]));
                send(message(paused_funcs[i]));
            end
            send(completion(912, 8));
            for (int i = 0; i < 3; i++) send(completion(913 + i, 8));
            wait_delivered("completions beside paused queues");

            // group 0 picked back to back
            foreach (group_funcs[i]) pause(group_funcs[i], CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 10; i++) begin
                foreach (group_funcs[j]) send(message(group_funcs[j]));
            end
            link_idle();
            cycles(20);
            foreach (group_funcs[i]) pause(group_funcs[i], CLASS_POSTED, 0);
            wait_delivered("group 0 back to back");

            // Groups 0, 1 and 7 in turn. Back-pressure spaces the picks, so
            // that no waiting group has a pick in flight.
            foreach (spread_funcs[i]) pause(spread_funcs[i], CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 8; i++) begin
                foreach (spread_funcs[j]) send(memory_write(spread_funcs[j], 8));
            end
            link_idle();
            cycles(20);
            ready_percent = 25;
            foreach (spread_funcs[i]) pause(spread_funcs[i], CLASS_POSTED, 0);
            wait_delivered("groups 0, 1 and 7 in turn");
            ready_percent = 100;
            cycles(40);
            foreach (paused_funcs[i]) expect_queued(paused_funcs[i], CLASS_POSTED, 2, "picks beside paused queues");
            expect_queued(312, CLASS_COMPLETION, 1, "picks beside paused queues");
            foreach (paused_funcs[i]) pause(paused_funcs[i], CLASS_POSTED, 0);
            pause(312, CLASS_COMPLETION, 0);
            drain("paused neighbours resumed");
        endtask

        // ---------------------------------------------------------------------
        // pick
        // ---------------------------------------------------------------------

        function void shuffle(ref int values [$]);
            int other;
            int value;
            for (int i = values.size() - 1; i > 0; i--) begin
                other = random_below(i + 1);
                value = values[i];
                values[i] = values[other];
                values[other] = value;
            end
        endfunction

        task backlog_served(string where);
            int waited;
            waited = 0;
            while (link_busy || (link_queue.size() != 0 && credit_covers(link_queue[0]))) begin
                @(posedge bus.core_clk);
                waited++;
                if (waited > 2000) fatal($sformatf("%s: link partner never idle", where));
            end
            cycles(100);
            ready_percent = 100;
            wait_delivered(where);
            if (model.turn_errors != 0) begin
                fail($sformatf("%s: %0d header beats out of turn", where, model.turn_errors));
            end
            model.turn_check = 0;
            drain(where);
        endtask

        // Bank 0 delivery order while app_ready is held low and then raised.
        // Messages to filler use up the pick credit first, so that the TLPs
        // sent after them are all queued before the rotation reaches them.
        task held_rotation(int filler, int fillers, ref int funcs [$], ref int kinds [$], input string where);
            ready_percent = 0;
            for (int i = 0; i < fillers; i++) send(message(filler));
            link_idle();
            cycles(20);
            foreach (funcs[i]) send(kinds[i] == CLASS_POSTED ? message(funcs[i]) : memory_read(funcs[i]));
            link_idle();
            cycles(20);
            model.served.delete();
            model.served_cycle.delete();
            model.serve_log = 1;
            ready_percent = 100;
            wait_delivered(where);
            model.serve_log = 0;
            foreach (model.served[i]) begin
                if (model.served[i] / 4 != filler) break;
                if (i == model.served.size() - 1 || i >= fillers - 1) begin
                    fatal($sformatf("testbench: %s: function %0d did not hold the pick credit", where, filler));
                end
            end
        endtask

        // Class order within a function. The bank takes the first eligible
        // class after the class pointer of the function's group, which then
        // stands on the class taken, and passes over a class whose TLPs are
        // all picked already. Needs the pointers of a core reset.
        task class_turns();
            int funcs [$];
            int kinds [$];
            int pointer [16];
            int first [int];
            int func;
            int cls;
            int expected;
            int previous;

            // Function 32g + 1 of every group holds a read ahead of a message
            // and is reached from the group before it, with group 15 last.
            for (int g = 0; g < 16; g++) begin
                funcs.push_back(32 * g + 1);
                kinds.push_back(CLASS_NONPOSTED);
                funcs.push_back(32 * g + 1);
                kinds.push_back(CLASS_POSTED);
            end
            held_rotation(500, 14, funcs, kinds, "class turns");
            foreach (pointer[g]) pointer[g] = CLASS_COMPLETION;
            foreach (model.served[i]) begin
                func = model.served[i] / 4;
                cls = model.served[i] % 4;
                if (func % 32 == 1 && !first.exists(func)) begin
                    first[func] = cls;
                    expected = pointer[func / 32] == CLASS_POSTED ? CLASS_NONPOSTED : CLASS_POSTED;
                    if (cls != expected) begin
                        fail($sformatf("class turns: function %0d took class %0d first, pointer %0d gives %0d",
                                       func, cls, pointer[func / 32], expected));
                    end
                end
                pointer[func / 32] = cls;
            end
            foreach (funcs[i]) begin
                if (!first.exists(funcs[i])) fail($sformatf("class turns: function %0d not delivered", funcs[i]));
            end
            drain("class turns");

            // Functions 1, 2 and 300 in turn, one pick a cycle, so that the
            // read of function 1 is still in flight at its next turn. The
            // pointer of group 0 stands on posted, from function 2, so the
            // next turn of function 1 is its read queue again. With one read
            // that queue has no TLP left for a pick and the message goes;
            // with two reads the second read goes.
            for (int reads = 1; reads <= 2; reads++) begin
                send(message(2));
                drain("class pointer of group 0");
                funcs = '{1, 1, 2, 2};
                kinds = '{CLASS_NONPOSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED};
                if (reads == 2) begin
                    funcs.push_front(1);
                    kinds.push_front(CLASS_NONPOSTED);
                end
                held_rotation(300, 14, funcs, kinds, "class in flight");
                previous = -1;
                foreach (model.served[i]) begin
                    if (model.served[i] / 4 != 1) continue;
                    if (previous < 0) begin
                        if (model.served[i] % 4 != CLASS_NONPOSTED) fail("class in flight: function 1 did not start with its read");
                        previous = i;
                    end else begin
                        if (i - previous != 3 || model.served_cycle[i] - model.served_cycle[previous] != 3) begin
                            fatal($sformatf("testbench: function 1 served again %0d beats and %0d cycles after its read",
                                            i - previous, model.served_cycle[i] - model.served_cycle[previous]));
                        end
                        if (reads == 1 && model.served[i] % 4 != CLASS_POSTED) begin
                            fail("class in flight: function 1's read queue taken again with its only read picked");
                        end
                        if (reads == 2 && model.served[i] % 4 != CLASS_NONPOSTED) begin
                            fail("class in flight: function 1's second read passed over at the read queue's turn");
                        end
                        break;
                    end
                end
                drain("class in flight");
            end

            // A read spent while its function's posted queue still holds a
            // message leaves the function eligible, also when the pick
            // before it spent a queue of the same position in another
            // group. Function 39 (group 1) holds two messages, function 71
            // (group 2, the same position) a read and then three messages,
            // and 169 (group 5) five messages. The rotation takes 39, 71's
            // message, 169, 39's last, 71's read (its class pointer now on
            // posted), 169, and must then come back to 71.
            funcs = '{71, 39, 39, 71, 71, 71, 169, 169, 169, 169, 169};
            kinds = '{CLASS_NONPOSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED,
                      CLASS_POSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED, CLASS_POSTED};
            model.start_turns();
            held_rotation(300, 14, funcs, kinds, "spent read beside a message");
            if (model.turn_errors != 0) begin
                fail($sformatf("spent read beside a message: %0d header beats out of turn", model.turn_errors));
            end
            model.turn_check = 0;
            drain("spent read beside a message");

            // A group's clear by a spent pick, from every stage that the pick
            // passes, touches no other group. Function 257 (group 8) holds
            // one message, 289 (group 9) eight and 97 (group 3) eight, with
            // the fillers of 500 (group 15). Once 257 is taken, the rotation
            // is 289, 500, 97 in turn, so that 289's turn comes again when
            // 257's pick is in each of the stages after it.
            funcs = '{289, 289, 289, 289, 289, 289, 289, 289, 257, 97, 97, 97, 97, 97, 97, 97, 97};
            kinds.delete();
            foreach (funcs[i]) kinds.push_back(CLASS_POSTED);
            model.start_turns();
            held_rotation(500, 14, funcs, kinds, "spent neighbour group");
            if (model.turn_errors != 0) begin
                fail($sformatf("spent neighbour group: %0d header beats out of turn", model.turn_errors));
            end
            model.turn_check = 0;
            drain("spent neighbour group");
        endtask

        task round_robin();
            int funcs [$];
            int kinds [$];
            int func;

            set_windows(70, 60, 24, 4);
            enable_flow();
            class_turns();

            // Three functions of bank 0 in two groups, with the same in every
            // bank, held back by app_ready. The partner's credit runs out
            // before the last TLPs of bank 3.
            model.start_turns();
            ready_percent = 0;
            for (int i = 0; i < 8; i++) begin
                funcs.push_back(165);
                funcs.push_back(177);
                funcs.push_back(253);
            end
            for (int i = 0; i < 24; i++) kinds.push_back(i < 6 ? 0 : (i < 15 ? 1 : 2));
            shuffle(funcs);
            shuffle(kinds);
            for (int b = 0; b < 4; b++) begin
                for (int i = 0; i < 24; i++) begin
                    func = b * 512 + funcs[i];
                    case (kinds[i])
                        0:       send(memory_read(func));
                        1:       send(message(func));
                        default: send(memory_write(func, 2, 0, 0));
                    endcase
                end
            end
            backlog_served("functions 165, 177 and 253");

            // 41 functions of bank 1 spread over its groups, two messages each
            disable_flow();
            cycles(60);
            set_windows(84, 1, 12, 1);
            enable_flow();
            model.start_turns();
            ready_percent = 0;
            funcs.delete();
            for (int k = 0; k < 41; k++) funcs.push_back(512 + (79 + 37 * k) % 512);
            for (int round = 0; round < 2; round++) begin
                shuffle(funcs);
                foreach (funcs[i]) send(message(funcs[i]));
            end
            backlog_served("41 functions");

            disable_flow();
            cycles(60);
            set_windows(90, 8, 4, 4);
            enable_flow();
            idle_group_turns();
            disable_flow();
            cycles(60);
            set_windows(90, 8, 4, 4);
            enable_flow();
            spent_group_turns();
            disable_flow();
            cycles(60);
        endtask

        // Header beats in model.served from index first on, each of a
        // function that left holds TLPs of (all of one bank): each must be
        // the first function after the one before it, wrapping within the
        // bank's 512, that still holds one. Returns the beats out of turn.
        function int rotation_errors(string where, int first, int left [int]);
            int errors;
            int func;
            int previous;
            int expected;
            int candidate;
            errors = 0;
            previous = -1;
            foreach (model.served[i]) begin
                func = model.served[i] / 4;
                if (!left.exists(func)) continue;
                if (i >= first && previous >= 0) begin
                    expected = -1;
                    for (int step = 1; step <= 512; step++) begin
                        candidate = previous / 512 * 512 + (previous % 512 + step) % 512;
                        if (left.exists(candidate) && left[candidate] > 0) begin
                            expected = candidate;
                            break;
                        end
                    end
                    if (func != expected) begin
                        errors++;
                        if (errors <= 4) begin
                            fail($sformatf("%s: header beat %0d of function %0d after %0d, expected %0d",
                                           where, i, func, previous, expected));
                        end
                    end
                end
                left[func]--;
                previous = func;
            end
            return errors;
        endfunction

        // Functions 267 and 285 (group 8) and 412 (group 12) of bank 0
        // backlogged behind app_ready, while function 348 (group 10) has no
        // eligible queue: paused and receiving messages, or idle and resumed
        // in every cycle. Its group must not cost 412 a turn. Up to 8 picks
        // are made while the backlog arrives, so the turns are checked from
        // the ninth header beat on.
        task idle_group_turns();
            int left [int];
            int order [$];
            int func;
            int run;
            int taken;
            int missed;
            string where;

            for (int variant = 0; variant < 2; variant++) begin
                where = variant == 0 ? "messages to a paused function" : "resume updates of an idle queue";
                if (variant == 0) pause(348, CLASS_POSTED, 1);
                cycles(10);
                model.start_turns();
                model.served.delete();
                model.served_cycle.delete();
                model.serve_log = 1;
                ready_percent = 0;
                for (int i = 0; i < 12; i++) begin
                    send(message(267));
                    send(message(412));
                    send(message(285));
                end
                link_idle();
                cycles(100);
                ready_percent = 100;
                if (variant == 0) begin
                    for (int i = 0; i < 36; i++) send(message(348));
                end else begin
                    resume_flood(348);
                end
                wait_delivered(where);
                if (variant == 1) resume_flood_stop();
                model.serve_log = 0;
                left.delete();
                left[267] = 12;
                left[285] = 12;
                left[412] = 12;
                if (rotation_errors(where, 8, left) != 0) fail($sformatf("%s: 412 passed over", where));
                if (model.turn_errors != 0) fail($sformatf("%s: %0d header beats out of turn", where, model.turn_errors));
                model.turn_check = 0;
                if (variant == 0) pause(348, CLASS_POSTED, 0);
                drain(where);
            end

            // 30 messages of 412 held back with 8 each of 267 and 285, then
            // 267 and 285 in turn whenever the link holds a PH credit, with
            // the resume updates of 348 in every cycle. 412 must take every
            // third header beat until its queue is empty.
            where = "backlog of 412 beside a stream";
            model.start_turns();
            model.served.delete();
            model.served_cycle.delete();
            model.serve_log = 1;
            ready_percent = 0;
            for (int i = 0; i < 30; i++) begin
                if (i < 8) send(message(267));
                send(message(412));
                if (i < 8) send(message(285));
            end
            link_idle();
            cycles(100);
            resume_flood(348);
            ready_percent = 100;
            order = '{267, 285};
            stream(order, 200);
            wait_delivered(where);
            resume_flood_stop();
            model.serve_log = 0;
            run = 0;
            taken = 0;
            missed = 0;
            foreach (model.served[i]) begin
                func = model.served[i] / 4;
                if (func == 412) begin
                    taken++;
                    run = 0;
                end else if (i >= 8 && taken < 30) begin
                    run++;
                    if (run == 3) begin
                        if (missed == 0) begin
                            fail($sformatf("%s: header beat %0d is the third in a row without 412, which holds %0d TLPs",
                                           where, i, 30 - taken));
                        end
                        missed++;
                    end
                end
            end
            if (missed != 0) fail($sformatf("%s: %0d runs of three or more header beats without 412", where, missed));
            if (taken != 30) fail($sformatf("%s: %0d of 30 TLPs of 412 delivered", where, taken));
            if (model.turn_errors != 0) fail($sformatf("%s: %0d header beats out of turn", where, model.turn_errors));
            model.turn_check = 0;
            drain(where);
        endtask

        // Single-beat messages on the link at set cycles: entry i of the
        // script is the function of the message driven i cycles after the
        // start, or -1 for none. The PH credit is spent as the link partner
        // would spend it.
        task drive_script(int script [$]);
            tlp item;
            link_idle();
            manual_drive = 1;
            foreach (script[i]) begin
                if (script[i] >= 0) begin
                    if (available[PH] == 0) fatal("scripted message without a PH credit");
                    item = message(script[i]);
                    available[PH] -= 1;
                    bus.ll_valid  <= 1;
                    bus.ll_sop    <= 1;
                    bus.ll_eop    <= 1;
                    bus.ll_data   <= item.beat_data[0];
                    bus.ll_dwen   <= item.beat_dwen[0];
                    bus.ll_digest <= item.digest;
                end else begin
                    bus.ll_valid <= 0;
                    bus.ll_sop   <= 0;
                    bus.ll_eop   <= 0;
                end
                @(posedge bus.core_clk);
            end
            bus.ll_valid <= 0;
            bus.ll_sop   <= 0;
            bus.ll_eop   <= 0;
            manual_drive = 0;
        endtask

        // Functions of bank 2 backlogged behind app_ready in two pick
        // groups, beside a third group whose only queue with TLPs gets one
        // message at a time, each picked as soon as it arrives, while port
        // input addresses that group in every cycle or every other cycle:
        // resume updates of a queue that is resumed and empty (A), or
        // messages to a paused queue (B). The group's flag then shows no
        // queue that a pick can take, and it must cost no backlogged
        // function its turn: each is served once in every turn, from the
        // ninth header beat on, and the header beats leave one a cycle
        // while the backlog lasts. C is A with a paused function holding
        // TLPs in the third group, where a resume update keeps a spent
        // pick from clearing the group's flag: the turns are checked, and
        // the slots that the flag costs are counted, not checked.
        task spent_group_turns();
            int script [$];
            int left [int];
            int last;
            int gaps;
            string where;

            for (int variant = 0; variant < 3; variant++) begin
                where = variant == 0 ? "resume updates of an idle queue beside a single-TLP function"
                      : variant == 1 ? "messages to a paused queue beside a single-TLP function"
                      :                "resume updates beside a single-TLP function and a paused function";
                model.start_turns();
                model.served.delete();
                model.served_cycle.delete();
                model.serve_log = 1;
                ready_percent = 0;
                script.delete();
                if (variant == 2) begin
                    // 1318 in group 9, paused with two TLPs queued
                    pause(1318, CLASS_POSTED, 1);
                    send(message(1318));
                    send(message(1318));
                    link_idle();
                end
                if (variant != 1) begin
                    // 1292 and 1294 in group 8, 1312 and 1319 in group 9,
                    // 1461 in group 13; app_ready rises at cycle 136
                    for (int i = 0; i < 12; i++) script = {script, 1292, 1461, 1294};
                    while (script.size() < 176) script.push_back(-1);
                    for (int k = 1; k <= 4; k++) script[136 + 8 * k] = 1312;
                    fork
                        drive_script(script);
                        begin
                            cycles(136);
                            ready_percent = 100;
                            resume_flood(1319);
                        end
                    join
                end else begin
                    // 1160 and 1173 in group 4, 1286 (paused) and 1311 in
                    // group 8, 1341 in group 9; app_ready rises at cycle 146
                    pause(1286, CLASS_POSTED, 1);
                    script = {-1, -1, -1, -1, -1, -1, -1, -1};
                    for (int i = 0; i < 12; i++) script = {script, 1160, 1341, 1173};
                    while (script.size() < 184) script.push_back(-1);
                    for (int k = 0; k < 4; k++) script[145 + 7 + 8 * k] = 1311;
                    for (int k = 0; k <= 18; k++) script[145 + 2 * k] = 1286;
                    fork
                        drive_script(script);
                        begin
                            cycles(145);
                            ready_percent = 100;
                        end
                    join
                end
                wait_delivered(where);
                if (variant != 1) resume_flood_stop();
                model.serve_log = 0;
                left.delete();
                if (variant != 1) begin
                    left[1292] = 12;
                    left[1294] = 12;
                    left[1461] = 12;
                end else begin
                    left[1160] = 12;
                    left[1173] = 12;
                    left[1341] = 12;
                end
                if (rotation_errors(where, 8, left) != 0) fail($sformatf("%s: a backlogged function passed over", where));
                // one header beat a cycle while the backlog lasts
                last = 0;
                foreach (model.served[i]) begin
                    if (left.exists(model.served[i] / 4)) last = i;
                end
                gaps = 0;
                for (int i = 1; i <= last; i++) begin
                    if (model.served_cycle[i] != model.served_cycle[i - 1] + 1) begin
                        if (gaps == 0 && variant != 2) begin
                            fail($sformatf("%s: header beat %0d in cycle %0d, %0d after the one before", where, i,
                                           model.served_cycle[i], model.served_cycle[i] - model.served_cycle[i - 1]));
                        end
                        gaps++;
                    end
                end
                if (variant == 2) begin
                    $display("ordering: %s: %0d header beats with a gap before them among %0d", where, gaps, last + 1);
                end else if (gaps != 0) begin
                    fail($sformatf("%s: %0d gaps among %0d header beats", where, gaps, last + 1));
                end
                if (model.turn_errors != 0) fail($sformatf("%s: %0d header beats out of turn", where, model.turn_errors));
                model.turn_check = 0;
                if (variant == 1) pause(1286, CLASS_POSTED, 0);
                if (variant == 2) pause(1318, CLASS_POSTED, 0);
                drain(where);
            end
        endtask

        // ---------------------------------------------------------------------
        // completions
        // ---------------------------------------------------------------------

        task race_release(int tag, int func, int length, int completion_length, int offset);
            bit granted;
            tlp item;
            item = completion(tag, completion_length);
            reserve(tag, func, length, 1);
            link_idle();
            cycles(4);
            fork
                begin
                    if (offset < 0) cycles(-offset);
                    drive_now(item);
                end
                begin
                    if (offset > 0) cycles(offset);
                    rsv_request(1, tag, 0, 0, granted);
                end
            join
            cycles(60);
            $display("completions: release at offset %0d of a %0s completion granted %0d, %0d unexpected",
                     offset, completion_length == length ? "full" : "partial", granted, model.unexpected_count);
        endtask

        task test_completions();
            int f0;
            int f1;
            int f2;
            tlp item;
            bit granted;
            f0 = 7;
            f1 = 519;
            f2 = 1031;
            set_windows(16, 64, 8, 4);
            set_pools(2, 1);
            set_completion_space(0, 18, 34);
            set_completion_space(1, 9, 17);
            set_completion_space(2, 5, 9);
            set_completion_space(3, 0, 0);
            set_profile(0, 0, 0, 2, 1);
            reserve(9, f1, 4, 0);
            enable_flow();

            // grant and refusal arithmetic
            reserve(10, f1, 0, 0);
            reserve(10, f1, 129, 0);
            reserve(10, f1, 255, 0);
            reserve(10, f1, 128, 1);
            reserve(11, f1, 1, 0);
            reserve(10, f1, 1, 0);
            release_tag(10, 1);
            release_tag(10, 0);
            reserve(11, f1, 1, 1);
            reserve(12, f1, 8, 1);
            reserve(13, f1, 16, 1);
            reserve(14, f1, 17, 1);
            reserve(16, f1, 24, 0);
            reserve(15, f1, 16, 1);
            reserve(11, f1, 1, 0);
            reserve(17, f1, 1, 0);
            reserve(18, 1536 + 9, 1, 0);
            for (int t = 11; t <= 15; t++) release_tag(t, 1);

            // split completions
            reserve(20, f0, 128, 1);
            send(completion(20, 16));
            send(completion(20, 32, 1));
            send(completion(20, 64));
            send(completion(20, 16));
            reserve(21, f0, 17, 1);
            send(completion(21, 1));
            send(completion(21, 1));
            send(completion(21, 1));
            reserve(22, f0, 8, 1);
            send(completion(22, 0));
            send(completion(22, 8));
            reserve(23, f0, 16, 1);
            send(completion(23, 24));
            send(completion(23, 16));
            send(completion(700, 4));
            drain("split completions");
            release_tag(21, 1);
            release_tag(20, 0);
            release_tag(23, 0);
            cycles(100);
            read_counter(ADDR_UNEXPECTED, 4);

            // release racing a completion at each cycle offset
            for (int offset = -6; offset <= 6; offset++) begin
                race_release(40, f2, 16, 16, offset);
                race_release(41, f2, 32, 16, offset);
            end
            drain("release races");
            cycles(100);
            read_counter(ADDR_UNEXPECTED, 14);

            // delivered and dropped completions at every offset
            for (int gap = 0; gap <= 24; gap++) begin
                reserve(560, f0, 64, 1);
                reserve(561, f0 + 4, 40, 1);
                item = finish_tlp(completion_header(1, 561, 40, next_serial(), 1), 0);
                item.gap_before = gap;
                send(completion(560, 64));
                send(item);
                wait_delivered("delivered and dropped completions");
            end
            drain("delivered and dropped completions");
            cycles(SPACE_SETTLE);

            // whole space of bank 0 again
            reserve(562, f0, 128, 1);
            reserve(563, f0 + 8, 128, 1);
            reserve(564, f0, 1, 0);
            release_tag(562, 1);
            release_tag(563, 1);
            cycles(40);
            read_counter(ADDR_ECRC, 25);

            // completion class paused with its space full
            reserve(30, f0, 128, 1);
            reserve(31, f0, 128, 1);
            reserve(32, f0, 1, 0);
            pause(f0, CLASS_COMPLETION, 1);
            cycles(8);
            for (int i = 0; i < 8; i++) send(completion(30, 16));
            for (int i = 0; i < 6; i++) send(memory_write(f0 + 4 * i, 64));
            link_idle();
            cycles(60);
            reserve(32, f0, 8, 0);
            reserve(32, f0, 1, 1);
            reserve(33, f0 + 12, 1, 0);
            drain("completion space full");
            cycles(200);
            expect_queued(f0, CLASS_COMPLETION, 8, "completions paused with space full");
            reg_check(ADDR_STATUS, 32'h13);
            pause(f0, CLASS_COMPLETION, 0);
            drain("completion space returned");
            cycles(60);
            reserve(33, f0, 128, 0);
            release_tag(31, 1);
            release_tag(32, 1);
            reserve(33, f0, 128, 1);
            for (int i = 0; i < 9; i++) send(completion(33, 8 + 6 * (i % 2)));
            drain("completion space reused");
            release_tag(33, 1);

            // refused while flow control is disabled
            cycles(60);
            disable_flow();
            reserve(34, f0, 4, 0);
            enable_flow();
            reserve(34, f0, 4, 1);

            // back-to-back completion headers with requests waiting
            for (int t = 35; t <= 38; t++) reserve(t, f1, 1, 1);
            for (int t = 35; t <= 38; t++) send(completion(t, 0));
            fork
                begin
                    while (!link_busy) @(posedge bus.core_clk);
                    reserve(45, f1, 1, 1);
                    reserve(46, f1, 1, 1);
                end
            join_none
            drain("completion headers back to back");
            cycles(40);
            release_tag(34, 1);
            release_tag(45, 1);
            release_tag(46, 1);
            drain("completions end");

            // Requests in consecutive cycles. The second fits the rows of
            // bank 1 alone, but not beside the first.
            disable_flow();
            cycles(60);
            set_completion_space(1, 18, 30);
            enable_flow();
            reserve_pair(70, f1, 128, 71, f1 + 4, 128, granted);
            if (granted) fail("second of two reservations in consecutive cycles granted beyond the rows of bank 1");
            release_tag(70, 1);
            reserve_pair(72, f1, 64, 73, f1 + 4, 64, granted);
            if (!granted) fail("second of two reservations in consecutive cycles refused with room in bank 1");
            release_tag(72, 1);
            release_tag(73, 1);
            drain("reservations in consecutive cycles");
        endtask

        // ---------------------------------------------------------------------
        // errors
        // ---------------------------------------------------------------------

        function tlp copy_of(tlp item);
            tlp copy;
            copy = new();
            copy.header = item.header;
            copy.beat_data = item.beat_data;
            copy.beat_dwen = item.beat_dwen;
            copy.beat_sop = item.beat_sop;
            copy.beat_eop = item.beat_eop;
            copy.digest = item.digest;
            return copy;
        endfunction

        // TLPs sent back to back, each checked for delivery or drop at the end
        bit    verdict_expected [$];
        string verdict_what [$];

        task ecrc_verdict(tlp item, bit expect_delivered, string what);
            if (verdict_expected.size() == 0) begin
                model.arrivals.delete();
                model.arrival_log = 1;
            end
            verdict_expected.push_back(expect_delivered);
            verdict_what.push_back(what);
            send(item);
        endtask

        task ecrc_verdicts_checked();
            bit delivered;
            drain("standard digests");
            model.arrival_log = 0;
            if (model.arrivals.size() != verdict_expected.size()) begin
                fatal($sformatf("testbench: %0d TLPs seen for %0d ECRC verdicts", model.arrivals.size(),
                                verdict_expected.size()));
            end
            foreach (verdict_expected[i]) begin
                delivered = model.arrivals[i].app_header != 0;
                if (delivered != verdict_expected[i]) begin
                    fail($sformatf("ECRC: %s %s", verdict_what[i], verdict_expected[i] ? "not delivered" : "delivered"));
                end
            end
            verdict_expected.delete();
            verdict_what.delete();
        endtask

        task test_ecrc_standard();
            tlp write;
            tlp read;
            tlp item;
            int position;

            if (!ecrc_known_answer()) begin
                fatal("ECRC model misses the CRC-32 check value or residue");
            end

            // digests from the model
            write = finish_tlp(memory_header(1, 0, 5, 5, next_serial(), 1), 1);
            read = finish_tlp(memory_header(0, 1, 6, 1, next_serial(), 1), 1);
            ecrc_verdict(write, 1, "3-dword MWr of 5 dwords");
            ecrc_verdict(read, 1, "4-dword MRd");

            // one bit changed outside the TLP, same digest
            for (int i = 0; i < 2; i++) begin
                item = copy_of(write);
                position = 128 + random_below(128);
                item.beat_data[0][position] = ~item.beat_data[0][position];
                ecrc_verdict(item, 1, $sformatf("3-dword MWr with header beat bit %0d changed", position));
                item = copy_of(write);
                position = 96 + random_below(32);
                item.beat_data[0][position] = ~item.beat_data[0][position];
                ecrc_verdict(item, 1, $sformatf("3-dword MWr with DW3 bit %0d changed", position));
                item = copy_of(write);
                position = 160 + random_below(96);
                item.beat_data[1][position] = ~item.beat_data[1][position];
                ecrc_verdict(item, 1, $sformatf("3-dword MWr with disabled payload bit %0d changed", position));
                item = copy_of(read);
                position = 128 + random_below(128);
                item.beat_data[0][position] = ~item.beat_data[0][position];
                ecrc_verdict(item, 1, $sformatf("4-dword MRd with header beat bit %0d changed", position));
            end

            // EP is a variant bit, so setting it keeps the digest
            item = copy_of(write);
            item.beat_data[0][14] = 1'b1;
            ecrc_verdict(item, 1, "3-dword MWr with EP set");

            // one bit changed inside the TLP or in the digest
            item = copy_of(write);
            position = random_below(160);
            item.beat_data[1][position] = ~item.beat_data[1][position];
            ecrc_verdict(item, 0, $sformatf("3-dword MWr with payload bit %0d changed", position));
            item = copy_of(read);
            position = 32 + random_below(32);
            item.beat_data[0][position] = ~item.beat_data[0][position];
            ecrc_verdict(item, 0, $sformatf("4-dword MRd with header bit %0d changed", position));
            item = copy_of(write);
            item.digest = item.digest ^ (32'h1 << random_below(32));
            ecrc_verdict(item, 0, "3-dword MWr with a digest bit changed");
            ecrc_verdicts_checked();
            cycles(80);
            read_counter(ADDR_ECRC, 3);
            if (model.errors != 0) fatal("ECRC verdicts differ from the standard's");
        endtask

        task test_errors();
            tlp item;
            logic [127:0] header;
            int f;
            int g;
            f = 600;
            g = 1800;
            base_config();
            enable_flow();
            test_ecrc_standard();

            // digests checked only with TD set
            send(memory_write(f, 64, 0, 1));
            send(memory_write(f, 16, 1, 0));
            send(message(g, 1));
            drain("good digests");

            // ECRC failures
            item = finish_tlp(memory_header(1, 0, f, 64, next_serial(), 1), 0);
            send(item);
            item = finish_tlp(memory_header(1, 1, g, 5, next_serial(), 1), 0);
            send(item);
            item = finish_tlp(memory_header(0, 0, f, 32, next_serial(), 1), 0);
            send(item);
            item = finish_tlp(config_header(1, g, next_serial(), 1, 1), 0);
            send(item);
            item = finish_tlp(message_header(0, f, 0, next_serial(), 1), 0);
            send(item);
            item = finish_tlp(message_header(1, g, 12, next_serial(), 1), 0);
            send(item);
            send(memory_write(f, 8));
            drain("ECRC errors");
            cycles(80);
            read_counter(ADDR_ECRC, 6);
            read_counter(ADDR_FORMAT, 0);

            // Fmt and Type not accepted
            item = finish_tlp(unknown_header(f, next_serial()), 1);
            send(item);

            // header beat dword enables
            item = finish_tlp(memory_header(0, 0, g, 4, next_serial(), 0), 1);
            item.beat_dwen[0] = 8'h0F;
            send(item);
            item = finish_tlp(memory_header(1, 1, f, 16, next_serial(), 0), 1);
            item.beat_dwen[0] = 8'h07;
            send(item);

            // lengths
            item = finish_tlp(memory_header(1, 0, g, 72, next_serial(), 0), 1);
            send(item);
            item = finish_tlp(config_header(1, f, next_serial(), 0, 2), 1);
            send(item);

            // eop on the wrong beat
            item = memory_write(g, 16, 0, 0);
            item.beat_eop[1] = 1;
            item.beat_data.delete(2);
            item.beat_dwen.delete(2);
            item.beat_sop.delete(2);
            item.beat_eop.delete(2);
            send(item);
            item = memory_write(f, 16, 0, 0);
            item.beat_data.delete(2);
            item.beat_dwen.delete(2);
            item.beat_sop.delete(2);
            item.beat_eop.delete(2);
            send(item);
            send(memory_read(f));

            // payload dword enables
            item = memory_write(g, 16, 0, 0);
            item.beat_dwen[1] = 8'h7F;
            send(item);

            // payload beat outside a TLP
            item = memory_write(f, 8, 0, 0);
            item.beat_data.delete(0);
            item.beat_dwen.delete(0);
            item.beat_sop.delete(0);
            item.beat_eop.delete(0);
            item.spend_credit = 0;
            send(item);
            send(message(g));

            // ll_valid low inside a TLP
            item = memory_write(g, 16, 0, 0);
            item.beat_data.delete(2);
            item.beat_dwen.delete(2);
            item.beat_sop.delete(2);
            item.beat_eop.delete(2);
            send(item);
            item = message(f);
            item.gap_before = 2;
            send(item);
            drain("format errors");
            cycles(80);
            read_counter(ADDR_FORMAT, 10);
            read_counter(ADDR_ECRC, 0);

            // errors among ordinary traffic
            for (int i = 0; i < 60; i++) begin
                if (i % 7 == 3) begin
                    item = finish_tlp(memory_header(1, i % 2, f + i, 1 + i, next_serial(), 1), 0);
                end else if (i % 11 == 5) begin
                    item = finish_tlp(unknown_header(g, next_serial()), 1);
                end else begin
                    item = random_tlp((i % 4) * 512 + i);
                end
                send(item);
            end
            drain("errors in traffic");
            cycles(80);
            read_counter(ADDR_ECRC, 9);
            read_counter(ADDR_FORMAT, 4);
            read_counter(ADDR_UNEXPECTED, 0);

            // odd counts after a clear
            send(finish_tlp(unknown_header(g, next_serial()), 1));
            item = finish_tlp(memory_header(1, 1, f, 3, next_serial(), 1), 0);
            send(item);
            drain("odd counts");
            cycles(80);
            read_counter(ADDR_FORMAT, 1);
            read_counter(ADDR_ECRC, 1);

            // header-only drops in bank 0
            reserve(60, 5, 16, 1);
            send(finish_tlp(message_header(0, 5, 0, next_serial(), 1), 0));
            send(finish_tlp(memory_header(0, 0, 9, 16, next_serial(), 1), 0));

            // A completion with a four-dword header is a format error, so the
            // reserved tag that it names stays untouched.
            header = completion_header(0, 60, 0, next_serial(), 0);
            header[29] = 1'b1;
            send(finish_tlp(header, 1));
            send(completion(60, 16));
            drain("bank 0 drops");
            cycles(80);
            read_counter(ADDR_ECRC, 2);
            read_counter(ADDR_FORMAT, 1);
            read_counter(ADDR_UNEXPECTED, 0);
            reg_check(ADDR_STATUS, 32'h1F);
        endtask

        // ---------------------------------------------------------------------
        // registers
        // ---------------------------------------------------------------------

        task read_sizes();
            logic [31:0] data;
            reg_read(ADDR_WINDOW_P, data);
            reg_read(ADDR_WINDOW_NP, data);
            for (int b = 0; b < 4; b++) reg_read(ADDR_POOL + 12'(4 * b), data);
            for (int b = 0; b < 4; b++) reg_read(ADDR_CPL_SPACE + 12'(4 * b), data);
            for (int p = 0; p < 8; p++) reg_read(ADDR_MIN + 12'(4 * p), data);
        endtask

        task read_all_registers();
            logic [31:0] data;
            reg_read(ADDR_ID, data);
            reg_read(ADDR_CONTROL, data);
            reg_read(ADDR_WINDOW_P, data);
            reg_read(ADDR_WINDOW_NP, data);
            for (int b = 0; b < 4; b++) reg_read(ADDR_POOL + 12'(4 * b), data);
            for (int b = 0; b < 4; b++) reg_read(ADDR_CPL_SPACE + 12'(4 * b), data);
            for (int p = 0; p < 8; p++) reg_read(ADDR_MIN + 12'(4 * p), data);
            for (int p = 0; p < 8; p++) reg_read(ADDR_CEILING + 12'(4 * p), data);
            reg_read(ADDR_SELECT, data);
            reg_read(ADDR_PROFILE, data);
        endtask

        // Only a write that moves a capacity input waits for the capacity
        // check. A ceiling write waits for its two bytes, a few core cycles.
        task expect_quick(string what, int limit);
            if (reg_edges > limit) begin
                fail($sformatf("%s acknowledged at reg_clk edge %0d, limit %0d", what, reg_edges, limit));
            end
        endtask

        task test_registers();
            logic [11:0] masked [] = '{ADDR_WINDOW_P, ADDR_WINDOW_NP, ADDR_POOL, ADDR_POOL + 12'd12,
                                       ADDR_CPL_SPACE, ADDR_CPL_SPACE + 12'd12, ADDR_MIN, ADDR_MIN + 12'd28,
                                       ADDR_CEILING, ADDR_CEILING + 12'd28, ADDR_SELECT};
            logic [31:0] data;
            bit error;
            int f;
            int read_edges;

            // reset values
            reg_check(ADDR_ID, 32'h5258434D);
            read_edges = reg_edges;
            reg_check(ADDR_STATUS, 32'h1D);
            read_all_registers();
            read_counter(ADDR_ECRC, 0);
            read_counter(ADDR_FORMAT, 0);
            read_counter(ADDR_UNEXPECTED, 0);

            // writes that move no capacity input
            reg_set(ADDR_SELECT, 32'h5);
            expect_quick("FUNCTION_SELECT write", read_edges);
            reg_set(ADDR_CONTROL, 0);
            expect_quick("CONTROL write of 0", read_edges);
            reg_set(ADDR_REFUSED, 0);
            expect_quick("REFUSED_WRITES clear", read_edges);
            reg_set(ADDR_CEILING + 12'd8, 0);
            expect_quick("PROFILE_CEILING write", read_edges + 1);

            // unmapped addresses
            reg_access(0, 12'h00C, 0, data, error);
            reg_access(1, 12'h018, 32'hFFFFFFFF, data, error);
            reg_access(0, 12'h0A0, 0, data, error);
            reg_access(1, 12'hFFC, 32'h1, data, error);
            reg_access(1, 12'h08C, 32'h1, data, error);
            reg_access(1, ADDR_ID, 32'h1, data, error);
            reg_access(1, ADDR_STATUS, 32'hFF, data, error);
            read_counter(ADDR_REFUSED, 0);

            // address bits [1:0] are ignored
            reg_check(12'h003, 32'h5258434D);
            reg_set(ADDR_SELECT + 12'd2, 32'h155);
            reg_check(ADDR_SELECT + 12'd1, 32'h155);

            // field masks, at the first and last register of each array
            reg_set(ADDR_WINDOW_P, 32'hFFFFFFFF);
            reg_set(ADDR_WINDOW_NP, 32'hA5A5A5A5);
            reg_set(ADDR_POOL, 32'hFFFF0001);
            reg_set(ADDR_POOL + 12'd12, 32'hFFFF0304);
            reg_set(ADDR_CPL_SPACE, 32'h5A5A0003);
            reg_set(ADDR_CPL_SPACE + 12'd12, 32'h5A5A3033);
            reg_set(ADDR_MIN, 32'hFF000000);
            reg_set(ADDR_MIN + 12'd28, 32'hFF00071D);
            reg_set(ADDR_CEILING, 32'hFFFF0007);
            reg_set(ADDR_CEILING + 12'd28, 32'hFFFF1C30);
            reg_set(ADDR_SELECT, 32'hFFFFFFFF);
            foreach (masked[i]) reg_read(masked[i], data);
            reg_check(ADDR_STATUS, 32'h0D);

            // capacity rule: each failure refuses the enable
            reg_set(ADDR_MIN + 12'd28, 0);
            reg_set(ADDR_POOL, 0);
            reg_set(ADDR_POOL + 12'd12, 0);
            reg_set(ADDR_CPL_SPACE, 0);
            reg_set(ADDR_CPL_SPACE + 12'd12, 0);
            set_windows(rxcm_pkg::HDR_ENTRIES, 0, 1, 0);
            reg_check(ADDR_STATUS, 32'h0D);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            set_windows(8, 250, 4, 4);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            set_windows(8, 64, 4, 4);
            reg_set(ADDR_POOL + 12'd12, 32'h0000_0C00);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            reg_set(ADDR_POOL + 12'd12, 0);
            set_completion_space(2, 2, 90);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            set_completion_space(2, 120, 4);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            set_completion_space(2, 0, 0);
            set_profile(0, 1, 0, 2, 1);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            if (bus.cr_enable) fail("cr_enable high after refused enables");
            read_counter(ADDR_REFUSED, 6);

            // capacity rule at its edges
            set_profile(0, 0, 0, 2, 1);
            set_windows(64, 0, 32, 0);
            reg_check(ADDR_STATUS, 32'h1D);
            set_windows(8, 128, 4, 60);
            reg_check(ADDR_STATUS, 32'h1D);
            set_windows(rxcm_pkg::HDR_ENTRIES - 4, 2, 4, 1);
            reg_check(ADDR_STATUS, 32'h1D);
            reg_set(ADDR_CONTROL, 1);
            reg_set(ADDR_CONTROL, 0);

            // one function with a minimum breaks the rule in its own bank
            reg_set(ADDR_MIN + 12'd28, 32'h0000_1123);
            for (int b = 0; b < 4; b++) begin
                reg_set(ADDR_SELECT, 32'(b * 512 + 9));
                reg_set(ADDR_PROFILE, 7);
                reg_check(ADDR_STATUS, 32'h0D);
                reg_set(ADDR_PROFILE, 0);
            end
            reg_check(ADDR_STATUS, 32'h1D);
            reg_set(ADDR_MIN + 12'd28, 0);

            set_windows(8, 128, 4, 61);
            reg_check(ADDR_STATUS, 32'h0D);

            // limits that fit, with one function on each profile of bank 0
            set_windows(24, 24, 4, 2);
            set_pools(2, 0);
            set_profile(0, 0, 0, 2, 1);
            set_profile(1, 1, 1, 3, 2);
            assign_profile(3, 1);
            for (int p = 2; p < 8; p++) begin
                set_profile(p, p % 2, 0, p % 3 + 1, 1);
                assign_profile(p * 4, p);
            end
            reg_check(ADDR_STATUS, 32'h1D);
            cycles(200);
            if (bus.cr_enable) fail("cr_enable rose before flow control was enabled");
            if (flow_started) fail("link partner started flow control before cr_enable");
            enable_flow();
            reg_check(ADDR_STATUS, 32'h1F);

            // every size refused while enabled
            reg_write_expect(ADDR_WINDOW_P, 32'h00200010, 1);
            reg_write_expect(ADDR_WINDOW_NP, 32'h00040002, 1);
            for (int b = 0; b < 4; b++) reg_write_expect(ADDR_POOL + 12'(4 * b), 0, 1);
            for (int b = 0; b < 4; b++) reg_write_expect(ADDR_CPL_SPACE + 12'(4 * b), 0, 1);
            for (int p = 0; p < 8; p++) reg_write_expect(ADDR_MIN + 12'(4 * p), 0, 1);
            reg_set(ADDR_SELECT, 5);
            reg_write_expect(ADDR_PROFILE, 1, 1);
            reg_set(ADDR_CEILING + 12'd28, 32'h0304);
            reg_set(ADDR_CONTROL, 1);
            read_sizes();
            read_counter(ADDR_REFUSED, 19);

            // charging by profile, consumers paused
            for (int p = 1; p < 8; p++) begin
                f = (p == 1) ? 3 : p * 4;
                pause(f, CLASS_POSTED, 1);
            end
            cycles(8);
            for (int p = 1; p < 8; p++) begin
                f = (p == 1) ? 3 : p * 4;
                for (int i = 0; i < 3; i++) send(memory_write(f, 4));
            end
            link_idle();
            cycles(40);
            for (int p = 1; p < 8; p++) begin
                f = (p == 1) ? 3 : p * 4;
                pause(f, CLASS_POSTED, 0);
            end
            drain("charging by profile");

            // ceiling lowered and raised while enabled
            reg_set(ADDR_CEILING, 32'h0101);
            pause(600, CLASS_POSTED, 1);
            cycles(8);
            send(memory_write(600, 8));
            send(memory_write(600, 8));
            link_idle();
            cycles(40);
            reg_set(ADDR_CEILING, 32'h0104);
            cycles(8);
            send(memory_write(600, 8));
            link_idle();
            cycles(40);
            reg_set(ADDR_CEILING, 32'h0100);
            cycles(8);
            send(memory_write(600, 8));
            link_idle();
            cycles(40);
            expect_available(PH, 24 - 2, "ceiling changes");
            expect_available(PD, 24 - 4, "ceiling changes");
            pause(600, CLASS_POSTED, 0);
            drain("ceiling changes");
            reg_set(ADDR_CEILING, 32'h0102);

            // new limits while a bank holds 256-byte writes
            f = 1100;
            pause(f, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 3; i++) send(memory_write(f, 64));
            link_idle();
            cycles(40);
            disable_flow();
            if (bus.cr_enable) fail("cr_enable high after flow control was disabled");
            reg_write_expect(ADDR_POOL + 12'd8, 32'h0203, 1);
            reg_write_expect(ADDR_WINDOW_P, 32'h00400008, 1);
            reg_write_expect(ADDR_CONTROL, 1, 1);
            reg_check(ADDR_STATUS, 32'h19);
            cycles(40);
            if (bus.cr_enable) fail("cr_enable rose after a refused enable");
            pause(f, CLASS_POSTED, 0);
            drain("writes held across the disable");
            cycles(100);
            reg_set(ADDR_POOL + 12'd8, 32'h0103);
            reg_set(ADDR_WINDOW_P, 32'h0010000C);
            enable_flow();
            for (int i = 0; i < 12; i++) send(memory_write(f + i, 64));
            drain("after re-enable");
            read_counter(ADDR_REFUSED, 3);

            // function profile change while disabled
            disable_flow();
            cycles(60);
            assign_profile(f, 2);
            assign_profile(3, 0);
            enable_flow();
            pause(f, CLASS_POSTED, 1);
            pause(3, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 3; i++) send(memory_write(f, 4));
            for (int i = 0; i < 3; i++) send(memory_write(3, 4));
            link_idle();
            cycles(40);
            pause(f, CLASS_POSTED, 0);
            pause(3, CLASS_POSTED, 0);
            drain("profile changed");
        endtask

        // ---------------------------------------------------------------------
        // core_reset
        // ---------------------------------------------------------------------

        bit traffic_on;

        task background_traffic(int funcs [], bit with_completions);
            int tag;
            int func;
            bit granted;
            tag = 200;
            while (traffic_on) begin
                if (with_completions && random_below(5) == 0 && bus.cr_enable) begin
                    func = funcs[random_below(funcs.size())];
                    rsv_request(0, tag, func, 16, granted);
                    if (granted) send(completion(tag, 16));
                    tag++;
                end else if (link_queue.size() < 4) begin
                    send(random_tlp(funcs[random_below(funcs.size())]));
                end
                cycles(1 + random_below(6));
            end
        endtask

        // A core reset while the banks take up a new minimum. PROFILE_MIN_1
        // is cleared, function 0 (which FUNCTION_SELECT names again after
        // each reset) is moved to profile 1, and PROFILE_MIN_1 is then written with 255
        // posted and 255 non-posted TLPs. The reset comes a set number of core
        // cycles after that write's request rises, and is held for 20 cycles.
        // The offsets step over the span in which the write reaches the core
        // and the banks recompute their sums of minimums, with about eight
        // cycles to spare on each side. The reset returns every register to
        // zero and every function to profile 0, so that whether the write is
        // undone or served again (Interface, section 8.1), no function is in
        // profile 1 and the capacity rule holds: STATUS must read READY,
        // EMPTY, TAGS_IDLE and CAPACITY.
        localparam int MIN_RESET_FIRST = 13;
        localparam int MIN_RESET_LAST  = 37;
        localparam int MIN_RESET_STEP  = 3;

        task minimum_across_reset();
            logic [31:0] value;
            reg_set(ADDR_SELECT, 0);
            for (int offset = MIN_RESET_FIRST; offset <= MIN_RESET_LAST; offset += MIN_RESET_STEP) begin
                reg_set(ADDR_MIN + 12'd4, 0);
                reg_set(ADDR_PROFILE, 1);
                fork
                    reg_set(ADDR_MIN + 12'd4, 32'h0000FFFF);
                join_none
                wait (bus.reg_req === 1'b1);
                cycles(offset);
                core_reset_pulse(20);
                wait_ready();
                while (reg_busy) @(posedge bus.reg_clk);
                reg_read(ADDR_STATUS, value);
                $display("minimum across reset: offset %0d STATUS %h", offset, value);
                if (value != 32'h1D) begin
                    fail($sformatf("STATUS reads %h after a core reset %0d cycles into a write of PROFILE_MIN_1, expected 0000001d",
                                   value, offset));
                end
            end
            core_reset_pulse(6);
            wait_ready();
        endtask

        task test_core_reset();
            int funcs [] = '{9, 520, 1033, 1546, 100, 300};
            int busy_funcs [] = '{520, 1033, 1546, 17};
            tlp probe;
            logic [31:0] value;
            bit granted;
            int w;
            int first;

            base_config();
            enable_flow();

            // mid-traffic reset with pauses and reservations outstanding
            pause(300, CLASS_POSTED, 1);
            pause(9, CLASS_NONPOSTED, 1);
            send(message(300));
            send(memory_write(300, 8));
            send(memory_read(9));
            reserve(5, 520, 64, 1);
            reserve(6, 1033, 32, 1);
            traffic_on = 1;
            ready_percent = 80;
            fork
                background_traffic(busy_funcs, 1);
            join_none
            cycles(400);
            traffic_on = 0;
            while (rsv_busy) @(posedge bus.core_clk);
            send(memory_write(520, 64));
            send(memory_write(1033, 64));
            w = 0;
            while (!(link_busy && bus.ll_valid && !bus.ll_sop && !bus.ll_eop)) begin
                @(posedge bus.core_clk);
                w++;
                if (w > 4000) fatal("no write in flight to reset against");
            end
            #0.3;
            bus.core_rst_n = 0;
            link_queue.delete();
            cycles(40);
            ready_percent = 100;

            // requests held across the end of the reset
            probe = message(200);
            probe.ignore_credit = 1;
            fork
                begin
                    reg_set(ADDR_CEILING + 12'd4, 32'h0205);
                end
                begin
                    rsv_request(0, 7, 9, 4, granted);
                    if (granted) fail("reservation granted in the first cycle after reset, flow control disabled");
                end
                begin
                    manual_drive = 1;
                    bus.app_pause_valid <= 1;
                    bus.app_pause_func  <= 11'd100;
                    bus.app_pause_class <= 2'd0;
                    bus.app_pause_set   <= 1;
                    bus.ll_valid  <= 1;
                    bus.ll_sop    <= 1;
                    bus.ll_eop    <= 1;
                    bus.ll_data   <= probe.beat_data[0];
                    bus.ll_dwen   <= probe.beat_dwen[0];
                    while (bus.cr_ready !== 1'b1) @(posedge bus.core_clk);
                    bus.app_pause_valid <= 0;
                    bus.ll_valid <= 0;
                    bus.ll_sop <= 0;
                    bus.ll_eop <= 0;
                    manual_drive = 0;
                end
                begin
                    cycles(30);
                    #0.25;
                    bus.core_rst_n = 1;
                end
            join
            drain("probe after core reset");
            reg_check(ADDR_CEILING + 12'd4, 32'h0205);
            reg_check(ADDR_STATUS, 32'h1D);

            // credit restarts from the window
            set_windows(12, 48, 6, 4);
            set_pools(0, 0);
            for (int b = 0; b < 4; b++) set_completion_space(b, 9, 17);
            cycles(100);
            if (flow_started) fail("link partner credit started before cr_enable");
            enable_flow();
            expect_available(PH, 12, "initial credit after reset");
            expect_available(PD, 48, "initial credit after reset");
            w = 900;
            pause(w, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 16; i++) send(message(w));
            cycles(200);
            expect_queued(w, CLASS_POSTED, 12, "window of posted headers");
            expect_available(PH, 0, "window of posted headers");
            send(message(300));
            send(message(100));
            pause(w, CLASS_POSTED, 0);
            drain("after window restart");
            expect_queued(100, CLASS_POSTED, 1, "pause set in the first cycle after reset");
            pause(100, CLASS_POSTED, 0);
            drain("after first-cycle pause");

            // same functions and tags as before the reset
            for (int t = 5; t <= 8; t++) reserve(t, funcs[t % 4], 16, 1);
            for (int t = 5; t <= 8; t++) send(completion(t, 16));
            for (int i = 0; i < 40; i++) send(random_tlp(funcs[i % 6]));
            drain("same functions and tags");

            // Completions of function 45 stopped after a few picks, so that
            // its dequeue word names a next head, then other functions of
            // bank 0 delivered. The reset must clear that word. Function 24
            // leaves the function pointer of group 0 on itself.
            reserve(20, 45, 128, 1);
            pause(45, CLASS_COMPLETION, 1);
            cycles(8);
            for (int i = 0; i < 8; i++) send(completion(20, 16));
            link_idle();
            cycles(40);
            pause(45, CLASS_COMPLETION, 0);
            cycles(2);
            pause(45, CLASS_COMPLETION, 1);
            cycles(40);
            if (model.queued(45, CLASS_COMPLETION) == 0 || model.queued(45, CLASS_COMPLETION) == 8) begin
                fail($sformatf("testbench: %0d of 8 completions of function 45 left after a short resume",
                               model.queued(45, CLASS_COMPLETION)));
            end
            send(message(24));
            send(message(100));
            wait_delivered("completions of function 45 paused");
            core_reset_pulse(6);
            wait_ready();
            set_windows(12, 48, 6, 4);
            for (int b = 0; b < 4; b++) set_completion_space(b, 9, 17);
            enable_flow();
            reserve(21, 45, 16, 1);
            send(completion(21, 16));
            drain("completion after a reset of a paused completion queue");

            // First pick of group 0 after the reset. Back-pressure fills the
            // pick credit with group 13, so that functions 28 and then 6 wait
            // together, and 6 must leave first.
            ready_percent = 0;
            for (int i = 0; i < 8; i++) send(message(416 + i));
            for (int i = 0; i < 5; i++) send(memory_read(424 + i));
            send(message(28));
            send(message(6));
            link_idle();
            cycles(20);
            ready_percent = 100;
            first = -1;
            w = 0;
            while (first < 0) begin
                @(posedge bus.core_clk);
                if (bus.app_valid && bus.app_ready && bus.app_sop && (bus.app_func == 11'd6 || bus.app_func == 11'd28)) begin
                    first = int'(bus.app_func);
                end
                w++;
                if (w > 400) fatal("group 0 never delivered after a core reset");
            end
            if (first != 6) begin
                fail($sformatf("first pick of group 0 after a core reset is function %0d, expected 6 of 6 and 28", first));
            end
            drain("first pick of group 0 after a core reset");

            // shortest pulse during a register write, then a reset during the
            // initialization pass
            fork
                reg_set(ADDR_CEILING + 12'd12, 32'h0302);
            join_none
            reg_cycles(1);
            cycles(3);
            core_reset_pulse(4);
            wait_ready();
            while (reg_busy) @(posedge bus.reg_clk);
            reg_read(ADDR_CEILING + 12'd12, value);
            $display("core_reset: ceiling written across a core reset reads %h", value);
            cycles(10);
            core_reset_pulse(4);
            cycles(60);
            core_reset_pulse(5);
            wait_ready();

            // a reset with the synchronizers bypassed
            bus.test_mode = 1;
            core_reset_pulse(6);

            // A write whose header beat comes before cr_ready rises is discarded whole.
            for (int i = 0; i < 30; i++) begin
                probe = memory_write(1000 + i, 64);
                probe.ignore_credit = 1;
                send(probe);
            end
            wait_ready();
            bus.test_mode = 0;
            drain("writes across the end of the reset");
            cycles(80);
            read_counter(ADDR_FORMAT, 0);
            minimum_across_reset();
            base_config();
            enable_flow();
            for (int t = 5; t <= 8; t++) reserve(t, funcs[t % 4], 16, 1);
            for (int t = 5; t <= 8; t++) send(completion(t, 16));
            for (int i = 0; i < 40; i++) send(random_tlp(funcs[i % 6]));
            drain("after repeated resets");
        endtask

        // ---------------------------------------------------------------------
        // reg_reset
        // ---------------------------------------------------------------------

        task aborted_access(bit write, logic [11:0] address, logic [31:0] data, int edges);
            while (reg_busy) @(posedge bus.reg_clk);
            reg_busy = 1;
            @(posedge bus.reg_clk);
            bus.reg_req   <= 1;
            bus.reg_write <= write;
            bus.reg_addr  <= address;
            bus.reg_wdata <= data;
            repeat (edges) @(posedge bus.reg_clk);
            #1.0;
            bus.reg_rst_n = 0;
            bus.reg_req   = 0;
            bus.reg_write = 0;
            bus.reg_addr  = '0;
            bus.reg_wdata = '0;
            reg_cycles(4);
            #2.5;
            bus.reg_rst_n = 1;
            reg_busy = 0;
        endtask

        task aborted_write(logic [11:0] address, logic [31:0] data, int edges);
            logic [31:0] value;
            aborted_access(1, address, data, edges);
            reg_read(address, value);
            $display("reg_reset: write of %h to %h aborted after %0d edges, reads %h", data, address, edges, value);
        endtask

        // The release passes a two-edge synchronizer and the port then waits
        // 3 reg_clk cycles before it launches, so reg_ack rises no earlier
        // than edge 9 and reg_access sees it at edge 10.
        task expect_reset_wait();
            if (reg_edges < 10) begin
                fail($sformatf("request raised as the register reset ended seen acknowledged at edge %0d, before the reset wait",
                               reg_edges));
            end
        endtask

        task test_reg_reset();
            int funcs [] = '{17, 530, 1043, 1556};
            bit granted;

            base_config();
            enable_flow();

            // register reset alone in mid-traffic
            traffic_on = 1;
            ready_percent = 70;
            fork
                background_traffic(funcs, 1);
            join_none
            cycles(300);
            reg_check(ADDR_ID, 32'h5258434D);
            @(posedge bus.reg_clk);
            #1.0;
            bus.reg_rst_n = 0;
            reg_cycles(4);
            #2.5;
            bus.reg_rst_n = 1;

            // first cycle after it ends: every port
            fork
                begin
                    reg_check(ADDR_ID, 32'h5258434D);
                    expect_reset_wait();
                end
                begin
                    rsv_request(0, 60, 1556, 1, granted);
                    if (granted) release_tag(60, 1);
                end
                send(message(17));
            join

            // reset in the middle of a read
            aborted_access(0, ADDR_WINDOW_P, 0, 3);
            reg_check(ADDR_WINDOW_P, 32'h00400010);
            aborted_access(0, ADDR_STATUS, 0, 1);
            reg_check(ADDR_ID, 32'h5258434D);
            cycles(300);
            traffic_on = 0;
            ready_percent = 100;
            drain("register reset in traffic");

            // reset about 1 ns after the request is launched
            cycles(100);
            disable_flow();
            cycles(100);
            aborted_write(ADDR_WINDOW_P, 32'h00300014, 0);
            aborted_write(ADDR_POOL + 12'd8, 32'h0003, 1);
            aborted_write(ADDR_MIN + 12'd12, 32'h0102, 2);
            aborted_write(ADDR_CPL_SPACE + 12'd4, 32'h0C06, 3);
            aborted_write(ADDR_WINDOW_NP, 32'h00030005, 1);
            read_all_registers();
            set_windows(16, 64, 8, 4);
            for (int b = 0; b < 4; b++) reg_set(ADDR_POOL + 12'(4 * b), 32'h0102);
            reg_set(ADDR_MIN + 12'd12, 0);
            enable_flow();
            for (int i = 0; i < 40; i++) send(random_tlp(funcs[i % 4]));
            drain("after register resets");
            read_counter(ADDR_REFUSED, 0);
        endtask

        // ---------------------------------------------------------------------
        // races
        // ---------------------------------------------------------------------

        task test_races();
            int f;
            tlp first;
            tlp second;
            int window;

            base_config();
            enable_flow();
            f = 1100;

            // append meeting removal of the last entry, by arrival gap
            for (int gap = 0; gap <= 24; gap++) begin
                first = message(f);
                second = (gap % 2) ? memory_write(f, 16) : message(f);
                second.gap_before = gap;
                send(first);
                send(second);
                wait_delivered("append after last removal");
            end
            for (int gap = 0; gap <= 24; gap++) begin
                first = memory_write(f, 64);
                second = message(f);
                second.gap_before = gap;
                send(first);
                send(second);
                wait_delivered("append after last removal of a long TLP");
            end

            // the same, timed from the resume of a paused queue
            for (int offset = -4; offset <= 20; offset++) begin
                pause(f, CLASS_POSTED, 1);
                cycles(8);
                send(message(f));
                link_idle();
                cycles(20);
                fork
                    begin
                        if (offset < 0) cycles(-offset);
                        pause(f, CLASS_POSTED, 0);
                    end
                    begin
                        if (offset > 0) cycles(offset);
                        drive_now(message(f));
                    end
                join
                wait_delivered("append against resume");
            end

            // back-to-back TLPs of one function in and out
            for (int i = 0; i < 64; i++) send(message(f));
            drain("back to back messages");
            ready_percent = 50;
            for (int i = 0; i < 48; i++) send(i % 2 ? memory_write(f, 8) : memory_read(f));
            drain("back to back under back-pressure");
            ready_percent = 100;

            // an empty queue whose last entry now belongs to another function
            disable_flow();
            cycles(60);
            window = rxcm_pkg::HDR_ENTRIES - 24;
            set_windows(window, 2, 8, 4);
            set_pools(0, 0);
            for (int b = 0; b < 4; b++) set_completion_space(b, 0, 0);
            enable_flow();
            send(message(1));
            drain("first message of function 1");
            for (int i = 0; i < 140; i++) send(message(2));
            drain("entries cycled by function 2");
            pause(2, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < window - 2; i++) send(message(2));
            link_idle();
            cycles(40);
            send(message(1));
            drain("append to function 1 with function 2 holding entries");
            expect_queued(2, CLASS_POSTED, window - 2, "function 2 paused");
            pause(2, CLASS_POSTED, 0);
            drain("function 2 resumed");
            pause(2, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < window - 2; i++) send(message(2));
            link_idle();
            cycles(40);
            send(memory_read(1));
            send(message(1));
            drain("append with data rows reused");
            pause(2, CLASS_POSTED, 0);
            drain("function 2 resumed again");

            // Nearly every entry of bank 0 held. The next entry is chosen a
            // cycle ahead, as the lowest free one, so function 2 holds entries
            // 0 to 90 with 79 in the middle of its queue, the race runs on
            // entries 91 and 92, function 1's posted tail stays on entry 79,
            // and function 3's minimum takes entry 93.
            disable_flow();
            cycles(60);
            set_windows(rxcm_pkg::HDR_ENTRIES - 4, 2, 2, 1);
            enable_flow();
            pause(2, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 79; i++) send(message(2));
            send(message(1));
            wait_delivered("function 1 on entry 79");

            // spaced, so that each append checks the state of its tail
            for (int i = 79; i < 91; i++) begin
                first = message(2);
                first.gap_before = 2;
                send(first);
            end
            link_idle();
            for (int gap = 0; gap <= 10; gap++) begin
                first = memory_read(1);
                second = memory_read(1);
                second.gap_before = gap;
                send(first);
                send(second);
                wait_delivered("append after the last removal on entry 91");

                // takes entry 93, so that entry 91 is chosen next
                send(message(6));
                wait_delivered("entry 91 next again");
            end
            send(message(1));
            wait_delivered("function 1 behind a stale tail");
            send(message(2));
            pause(1, CLASS_NONPOSTED, 1);
            pause(3, CLASS_NONPOSTED, 1);
            cycles(8);
            send(memory_read(1));
            send(memory_read(3));
            send(memory_read(3));
            link_idle();
            cycles(40);
            expect_queued(2, CLASS_POSTED, 92, "entries nearly all held");
            expect_queued(3, CLASS_NONPOSTED, 2, "entries nearly all held");
            pause(2, CLASS_POSTED, 0);
            pause(1, CLASS_NONPOSTED, 0);
            pause(3, CLASS_NONPOSTED, 0);
            drain("races end");

            // The same race in bank 3 on entries 38 and 39, the only free
            // ones. A first message to function 1612 takes the entry chosen
            // ahead, so that functions 1636 and 1637 then take entries 0 to
            // 39 and function 1638 entries 40 to 95. Once 1637 is resumed,
            // entry 38 is chosen ahead for every pair.
            disable_flow();
            f = 1612;
            send(unpaid(message(f)));
            wait_delivered("entry chosen ahead in bank 3");
            cycles(20);
            for (int k = 1636; k <= 1638; k++) pause(k, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 38; i++) send(unpaid(message(1636)));
            for (int i = 0; i < 2; i++) send(unpaid(message(1637)));
            for (int i = 0; i < 56; i++) send(unpaid(message(1638)));
            link_idle();
            cycles(40);
            pause(1637, CLASS_POSTED, 0);
            wait_delivered("entries 38 and 39 freed");
            cycles(20);
            for (int gap = 0; gap <= 24; gap++) begin
                first = unpaid(message(f));
                second = unpaid((gap % 2) ? memory_write(f, 16) : message(f));
                second.gap_before = gap;
                send(first);
                send(second);
                wait_delivered("append after last removal on entry 38");
            end
            expect_queued(1636, CLASS_POSTED, 38, "bank 3 nearly full");
            expect_queued(1638, CLASS_POSTED, 56, "bank 3 nearly full");
            pause(1636, CLASS_POSTED, 0);
            pause(1638, CLASS_POSTED, 0);
            drain("bank 3 race on entry 38");

            // A read behind a paused posted queue of bank 2 whose tail is
            // entry 74. A first message takes the entry chosen ahead, so that
            // the paused messages then hold entries 0 to 74. The read follows
            // with a gap, because a posted tail committed in the cycle before
            // sets the barrier without the tail check.
            f = 1100;
            send(unpaid(message(f)));
            wait_delivered("entry chosen ahead in bank 2");
            pause(f, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 75; i++) send(unpaid(message(f)));
            first = unpaid(memory_read(f));
            first.gap_before = 4;
            send(first);
            link_idle();
            cycles(40);
            expect_queued(f, CLASS_POSTED, 75, "posted tail on entry 74");
            expect_queued(f, CLASS_NONPOSTED, 1, "read behind the posted tail on entry 74");
            pause(f, CLASS_POSTED, 0);
            drain("bank 2 read behind entry 74");

            // A read whose append meets the removal of its function's last
            // posted TLP, by arrival gap. The posted queue then counts as
            // empty, and the read must not wait for that TLP.
            f = 300;
            for (int gap = 0; gap <= 12; gap++) begin
                first = unpaid(message(f));
                second = unpaid((gap % 2) ? config_read(f) : memory_read(f));
                second.gap_before = gap;
                send(first);
                send(second);
                wait_delivered("read after the removal of its posted tail");
            end
            for (int b = 0; b < 4; b++) posted_tail_walk(b * rxcm_pkg::BANK_FUNCTIONS + f);
            for (int b = 0; b < 4; b++) tail_on_every_entry(b * rxcm_pkg::BANK_FUNCTIONS);
            stale_tail_in_queue(66);
        endtask

        // The stale posted tail of function 16 names an entry that the
        // queue of function 12 holds in its middle. Function 8 holds the
        // entries below it, 16 takes it and is delivered, and 12 then
        // takes the next entry, it and the one after. The next message of
        // 16 must not link into the queue of 12.
        task stale_tail_in_queue(int entry);
            string where;
            where = $sformatf("stale tail on entry %0d in another queue", entry);
            send(unpaid(message(7)));
            wait_delivered(where);
            cycles(20);
            pause(8, CLASS_POSTED, 1);
            pause(12, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < entry; i++) send(unpaid(message(8)));
            send(unpaid(message(16)));
            wait_delivered(where);
            cycles(20);
            for (int i = 0; i < 3; i++) send(unpaid(message(12)));
            link_idle();
            cycles(20);
            send(unpaid(message(16)));
            wait_delivered(where, 200);
            expect_queued(12, CLASS_POSTED, 3, where);
            pause(12, CLASS_POSTED, 0);
            wait_delivered(where, 200);
            pause(8, CLASS_POSTED, 0);
            drain(where);
        endtask

        // The same race with the posted tail on each entry of the bank in
        // turn. A read's commit (cycle 3) meets the removal at stage W
        // (cycle 8) of a message whose last beat came 5 cycles before its
        // own. The reads stay queued behind a pause, so that every message
        // takes the next entry.
        task posted_tail_walk(int f);
            tlp    first;
            tlp    second;
            string where;

            where = $sformatf("read against the removal of each posted tail of function %0d", f);
            pause(f, CLASS_NONPOSTED, 1);
            cycles(8);
            for (int i = 0; i < rxcm_pkg::HDR_ENTRIES - 1; i++) begin
                first = unpaid(message(f));
                second = unpaid(memory_read(f));
                second.gap_before = 4;
                send(first);
                send(second);
                wait_delivered(where);
            end
            expect_queued(f, CLASS_NONPOSTED, rxcm_pkg::HDR_ENTRIES - 1, where);
            pause(f, CLASS_NONPOSTED, 0);
            drain(where);
        endtask

        // Every header entry of a bank becomes the live tail of a paused
        // posted queue when the next TLP of that queue is appended. The
        // appends are spaced, so that none follows a commit of its queue in
        // the cycle before. The last entry is reached by freeing the middle
        // entry, held by another queue, once it is taken.
        task tail_on_every_entry(int base);
            int   held;
            int   lone;
            int   last;
            tlp   item;
            string where;

            held  = base + 8;
            lone  = base + 12;
            last  = base + 16;
            where = $sformatf("tails on every entry of bank %0d", base / rxcm_pkg::BANK_FUNCTIONS);

            // settles the entry chosen ahead, so that entries go out in order
            send(unpaid(message(base + 7)));
            wait_delivered(where);
            cycles(20);

            pause(held, CLASS_POSTED, 1);
            pause(lone, CLASS_POSTED, 1);
            pause(last, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < rxcm_pkg::HDR_ENTRIES - 1; i++) begin
                item = unpaid(message(i == rxcm_pkg::HDR_ENTRIES / 2 ? lone : held));
                item.gap_before = 1;
                send(item);
            end
            send(unpaid(message(last)));
            link_idle();
            cycles(40);

            pause(lone, CLASS_POSTED, 0);
            wait_delivered(where);
            cycles(20);
            send(unpaid(message(last)));
            link_idle();
            cycles(40);
            expect_queued(held, CLASS_POSTED, rxcm_pkg::HDR_ENTRIES - 2, where);
            expect_queued(last, CLASS_POSTED, 2, where);

            pause(held, CLASS_POSTED, 0);
            pause(last, CLASS_POSTED, 0);
            drain(where);
        endtask

        // ---------------------------------------------------------------------
        // credit
        // ---------------------------------------------------------------------

        task memory_busy_reads(int count);
            for (int i = 0; i < count; i++) begin
                send(memory_read(32 + 4 * (i % 4)));
            end
        endtask

        task test_credit();
            int f1;
            int f2;
            int f0;
            int g0;
            int overflows;
            f1 = 3;
            f2 = 515;
            f0 = 1030;
            g0 = 1034;

            set_windows(8, 32, 4, 2);
            set_pools(2, 1);
            for (int b = 0; b < 4; b++) set_completion_space(b, 0, 0);
            set_profile(0, 0, 0, 2, 1);
            set_profile(1, 1, 1, 3, 2);
            set_profile(2, 2, 0, 2, 0);
            assign_profile(f1, 1);
            assign_profile(f2, 2);
            enable_flow();

            // minimum, pool and window, consumers paused
            pause(f1, CLASS_POSTED, 1);
            pause(f1, CLASS_NONPOSTED, 1);
            cycles(8);
            for (int i = 0; i < 5; i++) send(memory_write(f1, 4));
            for (int i = 0; i < 4; i++) send(memory_read(f1));
            link_idle();
            cycles(40);
            expect_available(PH, 8 - 2, "minimum, pool and window");
            expect_available(PD, 32 - 2, "minimum, pool and window");
            expect_available(NPH, 4 - 2, "minimum, pool and window");
            pause(f1, CLASS_POSTED, 0);
            pause(f1, CLASS_NONPOSTED, 0);
            drain("minimum, pool and window");
            expect_available(PH, 8, "after delivery");

            // minimum without pool
            pause(f2, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 4; i++) send(message(f2));
            link_idle();
            cycles(40);
            expect_available(PH, 8 - 2, "minimum without pool");
            pause(f2, CLASS_POSTED, 0);
            drain("minimum without pool");

            // pool shared by two functions of one bank
            pause(f0, CLASS_POSTED, 1);
            pause(g0, CLASS_POSTED, 1);
            cycles(8);
            send(memory_write(f0, 8));
            send(memory_write(f0, 8));
            send(memory_write(g0, 8));
            link_idle();
            cycles(40);
            expect_available(PH, 8 - 1, "pool full");
            pause(f0, CLASS_POSTED, 0);
            drain("pool freed");
            send(memory_write(g0, 8));
            link_idle();
            cycles(40);
            expect_available(PH, 8 - 1, "pool reused");
            pause(g0, CLASS_POSTED, 0);
            drain("pool shared");

            // minimum under a busy enqueue memory with the pool full
            disable_flow();
            cycles(60);
            assign_profile(f1, 0);
            assign_profile(f2, 0);
            set_windows(4, 1, 32, 1);
            set_pools(2, 0);
            set_profile(1, 1, 0, 1, 0);
            set_profile(3, 0, 0, 2, 0);
            for (int i = 0; i < 4; i++) assign_profile(4 * i, 1);
            assign_profile(16, 3);
            enable_flow();
            pause(16, CLASS_POSTED, 1);
            cycles(8);
            send(message(16));
            send(message(16));
            link_idle();
            cycles(40);
            expect_available(PH, 4, "pool filled");
            memory_busy_reads(100);
            for (int i = 0; i < 4; i++) send(message(4 * i));
            memory_busy_reads(150);
            while (link_queue.size() > 100) @(posedge bus.core_clk);
            for (int i = 0; i < 4; i++) pause(4 * i, CLASS_POSTED, 1);
            for (int i = 0; i < 4; i++) send(message(4 * i));
            memory_busy_reads(300);
            while (link_queue.size() > 290) @(posedge bus.core_clk);
            cycles(40);
            expect_available(PH, 4, "minimum returned on arrival under a busy memory");
            link_idle();
            cycles(40);
            for (int i = 0; i < 4; i++) expect_queued(4 * i, CLASS_POSTED, 1, "paused with a minimum");
            expect_available(PH, 4, "posted credit after the rotation");
            for (int i = 0; i < 4; i++) pause(4 * i, CLASS_POSTED, 0);
            pause(16, CLASS_POSTED, 0);
            drain("busy memory");

            // guaranteed minimum under rotation with paused consumers
            fork
                begin
                    for (int round = 0; round < 4; round++) begin
                        pause(4 * (round % 4), CLASS_POSTED, 1);
                        cycles(150);
                        pause(4 * (round % 4), CLASS_POSTED, 0);
                        cycles(30);
                    end
                end
                begin
                    for (int i = 0; i < 500; i++) begin
                        send(i % 3 == 2 ? memory_read(4 * (i % 4)) : message(4 * (i % 4)));
                    end
                    link_idle();
                end
            join
            drain("rotation with paused consumers");

            // payload rows of each bank nearly all held, then freed in order
            // of delivery while new writes of other lengths take them
            disable_flow();
            cycles(60);
            set_profile(1, 0, 0, 2, 1);
            set_profile(2, 0, 0, 2, 0);
            set_pools(0, 0);
            set_windows(15, 224, 4, 1);
            enable_flow();
            for (int b = 0; b < 4; b++) begin
                f0 = b * 512 + 77;
                pause(f0, CLASS_POSTED, 1);
                cycles(8);
                for (int i = 0; i < 14; i++) send(memory_write(f0, 64, i % 2));
                link_idle();
                cycles(40);
                expect_queued(f0, CLASS_POSTED, 14, "payload rows held");
                pause(f0, CLASS_POSTED, 0);
                for (int i = 0; i < 14; i++) send(memory_write(f0 + 1 + i % 3, 8 * (i % 8) + 3));
                drain("payload rows held");
            end

            // Reads of functions 20 to 23, one in each lane of the dequeue
            // memories, held by back-pressure. Later picks then read their
            // heads from memory rather than from a bypass.
            disable_flow();
            cycles(60);
            set_windows(8, 16, 24, 1);
            enable_flow();
            ready_percent = 0;
            for (int i = 0; i < 6; i++) begin
                for (int f = 20; f < 24; f++) send(memory_read(f));
            end
            link_idle();
            cycles(60);
            ready_percent = 100;
            wait_delivered("reads held by back-pressure");
            for (int f = 20; f < 24; f++) send(memory_read(f));
            drain("reads held by back-pressure");

            // With flow control disabled the window does not bound the rows
            // and entries. Bank 0 holds every row but 80 to 87, then one write
            // must take those rows and the next finds none and is discarded.
            disable_flow();
            cycles(60);
            model.space_known = 1;
            pause(40, CLASS_POSTED, 1);
            pause(41, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 16; i++) send(unpaid(memory_write(i == 10 ? 41 : 40, 64, i % 2)));
            link_idle();
            cycles(40);
            pause(41, CLASS_POSTED, 0);
            wait_delivered("rows 80 to 87 freed");
            cycles(40);
            send(unpaid(memory_write(40, 64)));
            link_idle();
            cycles(40);
            overflows = model.overflow_count;
            send(unpaid(memory_write(40, 64)));
            send(unpaid(message(40)));
            send(unpaid(message(40)));
            link_idle();
            cycles(40);
            if (model.overflow_count != overflows + 1) fail("a write to a bank without free rows was not discarded");
            expect_queued(40, CLASS_POSTED, 18, "rows of bank 0 all held");

            // every entry taken, and one message more
            for (int i = 18; i <= rxcm_pkg::HDR_ENTRIES; i++) send(unpaid(message(40)));
            link_idle();
            cycles(40);
            if (model.overflow_count != overflows + 2) fail("a message to a bank without free entries was not discarded");
            expect_queued(40, CLASS_POSTED, rxcm_pkg::HDR_ENTRIES, "entries of bank 0 all held");
            model.space_known = 0;

            // drops that return more data credit than a cycle's output
            send(unpaid(memory_write(41, 1024)));
            send(unpaid(config_write(41, 64)));
            link_idle();
            pause(40, CLASS_POSTED, 0);
            drain("entries of bank 0 all held");

            // Header beats of 1,024-dword writes, each closed by its own
            // ll_eop, are dropped with 256 data credits apiece. The port
            // returns at most 255 a cycle, so 800 of them back to back build
            // a backlog above 1,024 credits.
            for (int i = 0; i < 800; i++) begin
                send(unpaid(header_beat_only(memory_header(1, 0, 41, 0, next_serial(), 0))));
            end
            drain("data credit backlog above 1,024");

            // Every bank holds all rows but 4, so the next 256-byte write
            // runs out of rows at its fifth beat and is discarded. Its rows
            // then serve a 128-byte write.
            model.space_known = 1;
            for (int b = 0; b < 4; b++) pause(b * 512 + 90, CLASS_POSTED, 1);
            cycles(8);
            for (int b = 0; b < 4; b++) begin
                for (int i = 0; i < 15; i++) send(unpaid(memory_write(b * 512 + 90, 64, i % 2)));
                send(unpaid(memory_write(b * 512 + 90, 32)));
            end
            link_idle();
            cycles(40);
            overflows = model.overflow_count;
            for (int b = 0; b < 4; b++) send(unpaid(memory_write(b * 512 + 90, 64)));
            link_idle();
            cycles(40);
            if (model.overflow_count != overflows + 4) fail("a write that ran out of rows part way was not discarded");
            for (int b = 0; b < 4; b++) begin
                send(unpaid(memory_write(b * 512 + 90, 32)));
                send(unpaid(message(b * 512 + 90)));
            end
            link_idle();
            cycles(40);
            for (int b = 0; b < 4; b++) expect_queued(b * 512 + 90, CLASS_POSTED, 18, "rows of every bank all held");
            model.space_known = 0;
            for (int b = 0; b < 4; b++) pause(b * 512 + 90, CLASS_POSTED, 0);
            drain("rows of every bank all held");

            // Limits beyond the capacity rule, which only an enable checks.
            // Profile 7 has minimums of 2 posted and 66 non-posted, profile
            // 4 a non-posted ceiling of 2 and profile 0 one of 80, and bank
            // 0 a non-posted pool of 70. Function 1557 is on profile 7,
            // function 44 on profile 4 and function 48 on profile 0.
            cycles(60);
            reg_set(ADDR_MIN + 12'd28, 32'h4202);
            reg_set(ADDR_CEILING + 12'd16, 32'h0200);
            reg_set(ADDR_CEILING, 32'h5002);
            reg_set(ADDR_POOL, 32'h4600);
            assign_profile(1557, 7);
            assign_profile(44, 4);
            for (int b = 0; b < 4; b++) assign_profile(b * 512 + 8, 7);
            pause(1557, CLASS_NONPOSTED, 1);
            pause(44, CLASS_NONPOSTED, 1);
            pause(48, CLASS_NONPOSTED, 1);
            for (int b = 0; b < 4; b++) pause(b * 512 + 8, CLASS_POSTED, 1);
            cycles(8);
            for (int i = 0; i < 66; i++) send(unpaid(memory_read(1557)));
            for (int i = 0; i < 4; i++) send(unpaid(memory_read(44)));
            for (int i = 0; i < 70; i++) send(unpaid(memory_read(48)));

            // Functions 8 and 12 of a bank share a lane of the enqueue
            // memories in neighbouring rows. Back to back, each must be
            // charged by its own profile.
            for (int b = 0; b < 4; b++) begin
                send(unpaid(message(b * 512 + 8)));
                send(unpaid(message(b * 512 + 12)));
            end
            link_idle();
            cycles(40);
            expect_queued(1557, CLASS_NONPOSTED, 66, "minimum of 66");
            expect_queued(48, CLASS_NONPOSTED, 70, "pool of 70");
            pause(1557, CLASS_NONPOSTED, 0);
            pause(44, CLASS_NONPOSTED, 0);
            pause(48, CLASS_NONPOSTED, 0);
            for (int b = 0; b < 4; b++) pause(b * 512 + 8, CLASS_POSTED, 0);
            drain("limits beyond the capacity rule");
        endtask

        // ---------------------------------------------------------------------
        // random
        // ---------------------------------------------------------------------

        task completer(int funcs [], int count);
            int tag;
            int length;
            int func;
            int left;
            int piece;
            bit granted;
            for (int i = 0; i < count; i++) begin
                tag = 300 + i;
                func = funcs[random_below(funcs.size())];
                length = 1 + random_below(128);
                rsv_request(0, tag, func, length, granted);
                if (!granted) begin
                    cycles(20);
                    continue;
                end
                if (random_below(8) == 0) begin
                    cycles(random_below(30));
                    release_tag(tag, 1);
                    continue;
                end
                left = length;
                while (left > 0) begin
                    piece = 16 * (1 + random_below(4));
                    if (piece > left) piece = left;
                    send(completion(tag, piece, random_below(2)));
                    left -= piece;
                end
                cycles(random_below(40));
            end
        endtask

        task test_random();
            int funcs [] = '{0, 1, 4, 513, 514, 1030, 1031, 1600, 2047, 700, 1200, 3};
            tlp item;

            base_config();
            set_pools(3, 1);
            enable_flow();
            ready_percent = 70;
            fork
                pause_toggler(funcs, 3500);
                completer(funcs, 24);
                begin
                    for (int i = 0; i < 280; i++) begin
                        if (random_below(25) == 0) begin
                            item = finish_tlp(memory_header(1, 0, funcs[random_below(12)], 1 + random_below(64),
                                                            next_serial(), 1), 0);
                        end else begin
                            item = random_tlp(funcs[random_below(12)]);
                        end
                        item.gap_before = random_below(4) == 0 ? random_below(6) : 0;
                        send(item);
                        if (link_queue.size() > 8) link_idle();
                    end
                end
            join
            ready_percent = 100;
            drain("random");
        endtask

        // ---------------------------------------------------------------------
        // Run
        // ---------------------------------------------------------------------

        task run(string test_name);
            power_up();
            case (test_name)
                "workload":    test_workload();
                "header_only": test_header_only();
                "latency":     test_latency();
                "ordering":    test_ordering();
                "completions": test_completions();
                "errors":      test_errors();
                "registers":   test_registers();
                "core_reset":  test_core_reset();
                "reg_reset":   test_reg_reset();
                "races":       test_races();
                "credit":      test_credit();
                "random":      test_random();
                default:       fail($sformatf("unknown test %s", test_name));
            endcase
            cycles(20);
            $display("%s: %0d TLPs delivered in %0d cycles, %0d register accesses, %0d of %0d charges predicted exactly",
                     test_name, model.delivered_count, model.cycle, model.reg_accesses, model.charges_exact,
                     model.charges);
            if (model.errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL (%0d errors)", model.errors);
            end
            $finish;
        endtask

    endclass

endpackage
