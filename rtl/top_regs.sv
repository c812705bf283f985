// ---------------------------------------------------------------------
// top_regs.sv
// Register crossing, configuration registers and status
// ---------------------------------------------------------------------

module top_regs
    import rxcm_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         scan_en,

    // register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_error,

    // status from the partitions and the channels
    input  logic         ready_copy,
    input  logic         stream_beat,
    input  logic         return_valid,
    input  logic         merge_busy,
    input  logic [3:0]   bank_empty,
    input  logic [71:0]  bank_min_sum,
    input  logic [3:0]   bank_profile_done,
    input  logic         tags_idle,
    input  logic         error_ecrc,
    input  logic         error_format,
    input  logic         error_unexpected,

    // limit writes and profile selection to the banks
    output logic [3:0]   limit_valid,
    output logic [5:0]   limit_addr,
    output logic [7:0]   limit_data,
    output logic [3:0]   profile_valid,
    output logic [8:0]   profile_func,
    output logic [2:0]   profile_index,

    // configuration to the ingress
    output logic         fc_enable,
    output logic [7:0]   window_ph,
    output logic [11:0]  window_pd,
    output logic [7:0]   window_nph,
    output logic [11:0]  window_npd,
    output logic [31:0]  cpl_space_headers,
    output logic [31:0]  cpl_space_rows
);

    // -----------------------------------------------------------------
    // Register map (word addresses)
    // -----------------------------------------------------------------

    localparam logic [9:0]  ADDR_ID               = 10'h000;
    localparam logic [9:0]  ADDR_STATUS           = 10'h001;
    localparam logic [9:0]  ADDR_CONTROL          = 10'h002;
    localparam logic [9:0]  ADDR_WINDOW_POSTED    = 10'h004;
    localparam logic [9:0]  ADDR_WINDOW_NONPOSTED = 10'h005;
    localparam logic [7:0]  ADDR_POOL             = 8'h02;
    localparam logic [7:0]  ADDR_CPL_SPACE        = 8'h03;
    localparam logic [6:0]  ADDR_PROFILE_MIN      = 7'h02;
    localparam logic [6:0]  ADDR_PROFILE_CEILING  = 7'h03;
    localparam logic [9:0]  ADDR_FUNCTION_SELECT  = 10'h020;
    localparam logic [9:0]  ADDR_FUNCTION_PROFILE = 10'h021;
    localparam logic [7:0]  ADDR_COUNTERS         = 8'h09;

    localparam logic [31:0] ID_VALUE              = 32'h5258_434D;

    // -----------------------------------------------------------------
    // Crossing
    // -----------------------------------------------------------------

    logic        request;
    logic        held_write;
    logic [9:0]  held_addr;
    logic [27:0] held_wdata;
    logic        request_sync;
    logic        engaged;
    logic        acknowledge;
    logic [31:0] result_data;
    logic        result_error;

    top_reg_port u_port (
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .request           (request),
        .held_write        (held_write),
        .held_addr         (held_addr),
        .held_wdata        (held_wdata),
        .core_engaged      (engaged),
        .core_acknowledge  (acknowledge),
        .core_result_data  (result_data),
        .core_result_error (result_error)
    );

    rxcm_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // -----------------------------------------------------------------
    // South channel stage
    // -----------------------------------------------------------------

    logic             ready;
    logic [3:0]       empty;
    logic [3:0][17:0] min_sum;
    logic [3:0]       profile_done;
    logic             idle;
    logic [2:0]       error_event;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            ready        <= 1'b0;
            empty        <= '0;
            profile_done <= '0;
            idle         <= 1'b0;
            error_event  <= '0;
        end else begin
            ready        <= ready_copy;
            empty        <= bank_empty;
            profile_done <= bank_profile_done;
            idle         <= tags_idle;
            error_event  <= {error_unexpected, error_format, error_ecrc};
        end
    end

    always_ff @(posedge core_clk) begin
        min_sum <= bank_min_sum;
    end

    // -----------------------------------------------------------------
    // Quiet window
    // -----------------------------------------------------------------

    // The ingress pipeline and the credit path have no status of their
    // own. A beat on ll_ (registered once in the ingress, stream_beat) or
    // a bank return holds EMPTY low for 32 cycles, which covers the 16
    // and 32 cycle credit return limits.
    localparam logic [5:0] QUIET_CYCLES = 6'd32;

    logic       stream_seen;
    logic       merge_seen;
    logic [5:0] quiet_wait;
    logic       all_empty;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            stream_seen <= 1'b0;
            merge_seen  <= 1'b0;
            quiet_wait  <= QUIET_CYCLES;
        end else begin
            stream_seen <= stream_beat || return_valid;
            merge_seen  <= merge_busy;
            if (stream_seen) begin
                quiet_wait <= QUIET_CYCLES;
            end else if (quiet_wait != 6'd0) begin
                quiet_wait <= quiet_wait - 6'd1;
            end
        end
    end

    assign all_empty = (&empty) && !merge_seen && (quiet_wait == 6'd0);

    // -----------------------------------------------------------------
    // Command decode
    // -----------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_DECODE,
        STATE_EXECUTE,
        STATE_CHECK,
        STATE_PROFILE,
        STATE_LIMIT,
        STATE_SETTLE,
        STATE_DONE
    } state_t;

    state_t      state;
    logic        command_write;
    logic [9:0]  command_addr;
    logic [27:0] command_wdata;
    logic        accept;

    assign accept = (state == STATE_IDLE) && request_sync && ready;

    // copy of the launched request, stable in reg_clk since the launch
    always_ff @(posedge core_clk) begin
        if (accept) begin
            command_write <= held_write;
            command_addr  <= held_addr;
            command_wdata <= held_wdata;
        end
    end

    logic [9:0] word;
    logic       decode_id;
    logic       decode_status;
    logic       decode_control;
    logic       decode_window_posted;
    logic       decode_window_nonposted;
    logic [3:0] decode_pool;
    logic [3:0] decode_cpl_space;
    logic [7:0] decode_min;
    logic [7:0] decode_ceiling;
    logic       decode_function_select;
    logic       decode_function_profile;
    logic [3:0] decode_counter;

    logic       hit_id;
    logic       hit_status;
    logic       hit_control;
    logic       hit_window_posted;
    logic       hit_window_nonposted;
    logic [3:0] hit_pool;
    logic [3:0] hit_cpl_space;
    logic [7:0] hit_min;
    logic [7:0] hit_ceiling;
    logic       hit_function_select;
    logic       hit_function_profile;
    logic [3:0] hit_counter;
    logic       mapped;
    logic       read_only;
    logic       needs_quiet;
    logic       moves_capacity;
    logic       writes_limit;

    always_comb begin
        word = command_addr;

        decode_id               = (word == ADDR_ID);
        decode_status           = (word == ADDR_STATUS);
        decode_control          = (word == ADDR_CONTROL);
        decode_window_posted    = (word == ADDR_WINDOW_POSTED);
        decode_window_nonposted = (word == ADDR_WINDOW_NONPOSTED);
        decode_function_select  = (word == ADDR_FUNCTION_SELECT);
        decode_function_profile = (word == ADDR_FUNCTION_PROFILE);

        for (int i = 0; i < 4; i++) begin
            decode_pool[i]      = (word[9:2] == ADDR_POOL) && (word[1:0] == 2'(i));
            decode_cpl_space[i] = (word[9:2] == ADDR_CPL_SPACE) && (word[1:0] == 2'(i));
            decode_counter[i]   = (word[9:2] == ADDR_COUNTERS) && (word[1:0] == 2'(i));
        end

        for (int i = 0; i < 8; i++) begin
            decode_min[i]     = (word[9:3] == ADDR_PROFILE_MIN) && (word[2:0] == 3'(i));
            decode_ceiling[i] = (word[9:3] == ADDR_PROFILE_CEILING) && (word[2:0] == 3'(i));
        end
    end

    // address decode, one cycle ahead of the execution
    always_ff @(posedge core_clk) begin
        if (state == STATE_DECODE) begin
            hit_id               <= decode_id;
            hit_status           <= decode_status;
            hit_control          <= decode_control;
            hit_window_posted    <= decode_window_posted;
            hit_window_nonposted <= decode_window_nonposted;
            hit_pool             <= decode_pool;
            hit_cpl_space        <= decode_cpl_space;
            hit_min              <= decode_min;
            hit_ceiling          <= decode_ceiling;
            hit_function_select  <= decode_function_select;
            hit_function_profile <= decode_function_profile;
            hit_counter          <= decode_counter;
        end
    end

    always_comb begin
        mapped = hit_id || hit_status || hit_control || hit_window_posted || hit_window_nonposted
                 || (|hit_pool) || (|hit_cpl_space) || (|hit_min) || (|hit_ceiling)
                 || hit_function_select || hit_function_profile || (|hit_counter);

        read_only = hit_id || hit_status;

        moves_capacity = hit_window_posted || hit_window_nonposted || (|hit_pool) || (|hit_cpl_space)
                         || (|hit_min);

        writes_limit = (|hit_min) || (|hit_ceiling) || (|hit_pool);

        needs_quiet = hit_window_posted || hit_window_nonposted || (|hit_pool) || (|hit_cpl_space)
                      || (|hit_min) || hit_function_profile
                      || (hit_control && command_wdata[0] && !fc_enable);
    end

    // -----------------------------------------------------------------
    // Sequencing
    // -----------------------------------------------------------------

    logic        quiet;
    logic        write_now;
    logic        refuse_now;
    logic        apply_now;
    logic        capacity_checked;
    logic        capacity_holds;
    logic        enable_pass;
    logic        enable_fail;
    logic        profile_finished;
    logic [3:0]  profile_valid_bank;
    logic [31:0] read_data;
    logic        window_set;
    logic        capacity_restart;
    logic        limit_flight;

    assign quiet      = !fc_enable && all_empty && idle;
    assign window_set = (window_ph != 8'd0) && (window_pd != 12'd0) && (window_nph != 8'd0)
                        && (window_npd != 12'd0);
    assign write_now  = (state == STATE_EXECUTE) && command_write && mapped && !read_only;
    assign refuse_now = write_now && needs_quiet && !quiet;
    assign apply_now  = write_now && !refuse_now;

    assign enable_pass      = (state == STATE_CHECK) && capacity_checked && capacity_holds && quiet
                              && window_set;
    assign enable_fail      = (state == STATE_CHECK) && capacity_checked && !enable_pass;
    assign profile_finished = (state == STATE_PROFILE) && (|(profile_done & profile_valid_bank));

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state       <= STATE_IDLE;
            engaged     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state   <= STATE_DECODE;
                        engaged <= 1'b1;
                    end
                end

                STATE_DECODE: begin
                    state <= STATE_EXECUTE;
                end

                STATE_EXECUTE: begin
                    if (apply_now && hit_control && command_wdata[0] && !fc_enable) begin
                        state <= STATE_CHECK;
                    end else if (apply_now && hit_function_profile) begin
                        state <= STATE_PROFILE;
                    end else if (apply_now && writes_limit) begin
                        state <= STATE_LIMIT;
                    end else if (apply_now && moves_capacity) begin
                        state <= STATE_SETTLE;
                    end else begin
                        state       <= STATE_DONE;
                        acknowledge <= 1'b1;
                    end
                end

                STATE_CHECK: begin
                    if (capacity_checked) begin
                        state       <= STATE_DONE;
                        acknowledge <= 1'b1;
                    end
                end

                STATE_PROFILE: begin
                    if (profile_finished) begin
                        state <= STATE_SETTLE;
                    end
                end

                // every bank holds the new bytes before the write is acknowledged
                STATE_LIMIT: begin
                    if (!limit_flight) begin
                        if (moves_capacity) begin
                            state <= STATE_SETTLE;
                        end else begin
                            state       <= STATE_DONE;
                            acknowledge <= 1'b1;
                        end
                    end
                end

                // STATUS.CAPACITY is current when reg_ack rises
                STATE_SETTLE: begin
                    if (capacity_checked) begin
                        state       <= STATE_DONE;
                        acknowledge <= 1'b1;
                    end
                end

                STATE_DONE: begin
                    if (!request_sync) begin
                        state       <= STATE_IDLE;
                        engaged     <= 1'b0;
                        acknowledge <= 1'b0;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // result, held while acknowledge is high
    always_ff @(posedge core_clk) begin
        if (state == STATE_EXECUTE) begin
            result_data  <= command_write ? 32'd0 : read_data;
            result_error <= !mapped || (command_write && read_only) || refuse_now;
        end else if (state == STATE_CHECK) begin
            result_error <= enable_fail;
        end
    end

    // -----------------------------------------------------------------
    // Flow-control enable
    // -----------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            fc_enable <= 1'b0;
        end else if (enable_pass) begin
            fc_enable <= 1'b1;
        end else if (apply_now && hit_control && !command_wdata[0]) begin
            fc_enable <= 1'b0;
        end
    end

    // -----------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------

    logic [19:0]      window_posted;
    logic [19:0]      window_nonposted;
    logic [3:0][15:0] pool;
    logic [3:0][15:0] cpl_space;
    logic [7:0][15:0] profile_min;
    logic [7:0][15:0] profile_ceiling;
    logic [10:0]      function_select;

    top_config_register #(.WIDTH(20)) u_window_posted (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .load    (apply_now && hit_window_posted),
        .data    ({command_wdata[27:16], command_wdata[7:0]}),
        .value   (window_posted)
    );

    top_config_register #(.WIDTH(20)) u_window_nonposted (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .load    (apply_now && hit_window_nonposted),
        .data    ({command_wdata[27:16], command_wdata[7:0]}),
        .value   (window_nonposted)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank_register
        top_config_register #(.WIDTH(16)) u_pool (
            .clk     (core_clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .load    (apply_now && hit_pool[b]),
            .data    (command_wdata[15:0]),
            .value   (pool[b])
        );

        top_config_register #(.WIDTH(16)) u_cpl_space (
            .clk     (core_clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .load    (apply_now && hit_cpl_space[b]),
            .data    (command_wdata[15:0]),
            .value   (cpl_space[b])
        );
    end

    for (genvar p = 0; p < 8; p++) begin : g_profile_register
        top_config_register #(.WIDTH(16)) u_min (
            .clk     (core_clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .load    (apply_now && hit_min[p]),
            .data    (command_wdata[15:0]),
            .value   (profile_min[p])
        );

        top_config_register #(.WIDTH(16)) u_ceiling (
            .clk     (core_clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .load    (apply_now && hit_ceiling[p]),
            .data    (command_wdata[15:0]),
            .value   (profile_ceiling[p])
        );
    end

    top_config_register #(.WIDTH(11)) u_function_select (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .load    (apply_now && hit_function_select),
        .data    (command_wdata[10:0]),
        .value   (function_select)
    );

    // outputs
    assign window_ph  = window_posted[7:0];
    assign window_pd  = window_posted[19:8];
    assign window_nph = window_nonposted[7:0];
    assign window_npd = window_nonposted[19:8];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            cpl_space_headers[8*b +: 8] = cpl_space[b][7:0];
            cpl_space_rows[8*b +: 8]    = cpl_space[b][15:8];
        end
    end

    // -----------------------------------------------------------------
    // Limit writes to the banks
    // -----------------------------------------------------------------

    // Every bank keeps its own copy of the limits, written a byte a cycle
    // at these addresses: 0 to 7 minimum posted of profile 0 to 7, 8 to 15
    // minimum non-posted, 16 to 23 ceiling posted, 24 to 31 ceiling
    // non-posted, 32 pool posted and 33 pool non-posted of the bank.
    localparam logic [5:0] FILL_LAST = 6'd39;

    // After every core reset the 32 profile bytes go to all banks at once,
    // then each bank's two pool bytes to that bank alone. The copies have
    // no reset, so this fill must end before any bank's initialization
    // pass does (128 cycles), and it takes 40.
    logic       fill_active;
    logic [5:0] fill_step;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            fill_active <= 1'b1;
            fill_step   <= 6'd0;
        end else if (fill_active) begin
            fill_step <= fill_step + 6'd1;
            if (fill_step == FILL_LAST) begin
                fill_active <= 1'b0;
            end
        end
    end

    // A register write that changes a minimum, a ceiling or a pool sends
    // its two bytes, posted first.
    logic       update_start;
    logic       update_active;
    logic       update_second;
    logic [5:0] update_addr;
    logic [5:0] update_second_addr;
    logic [1:0] update_bank;
    logic       update_all;

    assign update_start = apply_now && writes_limit;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            update_active <= 1'b0;
            update_second <= 1'b0;
        end else begin
            // An update that meets the fill waits for it, since the fill
            // may already have sent the old value of its bytes.
            if (update_start) begin
                update_active <= 1'b1;
                update_second <= 1'b0;
            end else if (update_active && !fill_active) begin
                update_active <= !update_second;
                update_second <= !update_second;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (update_start) begin
            update_addr        <= (|hit_pool) ? 6'd32 : {1'b0, |hit_ceiling, 1'b0, command_addr[2:0]};
            update_second_addr <= (|hit_pool) ? 6'd33 : {1'b0, |hit_ceiling, 1'b1, command_addr[2:0]};
            update_bank        <= command_addr[1:0];
            update_all         <= !(|hit_pool);
        end
    end

    // byte of this cycle
    logic       issue;
    logic [5:0] issue_addr;
    logic [1:0] issue_bank;
    logic       issue_all;
    logic [3:0] issue_banks;
    logic [7:0] issue_data;

    always_comb begin
        issue = fill_active || update_active;

        if (fill_active) begin
            issue_addr = fill_step[5] ? {5'b10000, fill_step[0]} : fill_step;
            issue_bank = fill_step[2:1];
            issue_all  = !fill_step[5];
        end else begin
            issue_addr = update_second ? update_second_addr : update_addr;
            issue_bank = update_bank;
            issue_all  = update_all;
        end

        for (int b = 0; b < 4; b++) begin
            issue_banks[b] = issue && (issue_all || (issue_bank == 2'(b)));
        end

        case (issue_addr[5:3])
            3'b000:  issue_data = profile_min[issue_addr[2:0]][7:0];
            3'b001:  issue_data = profile_min[issue_addr[2:0]][15:8];
            3'b010:  issue_data = profile_ceiling[issue_addr[2:0]][7:0];
            3'b011:  issue_data = profile_ceiling[issue_addr[2:0]][15:8];
            default: issue_data = issue_addr[0] ? pool[issue_bank][15:8] : pool[issue_bank][7:0];
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            limit_valid <= '0;
        end else begin
            limit_valid <= issue_banks;
        end
    end

    always_ff @(posedge core_clk) begin
        limit_addr <= issue_addr;
        limit_data <= issue_data;
    end

    // The bank registers the port once and writes its copy in the next
    // cycle, so a byte is in every copy once the echo of its strobe ends.
    logic limit_echo;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            limit_echo <= 1'b0;
        end else begin
            limit_echo <= |limit_valid;
        end
    end

    assign limit_flight = fill_active || update_active || (|limit_valid) || limit_echo;

    // -----------------------------------------------------------------
    // Function profile
    // -----------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            profile_valid_bank[b] = function_select[10:9] == 2'(b);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            profile_valid <= '0;
        end else if (apply_now && hit_function_profile) begin
            profile_valid <= profile_valid_bank;
        end else begin
            profile_valid <= '0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (apply_now && hit_function_profile) begin
            profile_func  <= function_select[8:0];
            profile_index <= command_wdata[2:0];
        end
    end

    // -----------------------------------------------------------------
    // Capacity rule
    // -----------------------------------------------------------------

    logic [3:0][7:0]  pool_posted;
    logic [3:0][7:0]  pool_nonposted;
    logic [3:0][7:0]  cpl_headers;
    logic [3:0][7:0]  cpl_rows;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            pool_posted[b]    = pool[b][7:0];
            pool_nonposted[b] = pool[b][15:8];
            cpl_headers[b]    = cpl_space[b][7:0];
            cpl_rows[b]       = cpl_space[b][15:8];
        end
    end

    // any write that can move a bank's sums, the whole profile change and
    // the limit bytes on their way to the banks
    assign capacity_restart = (apply_now && moves_capacity) || (state == STATE_PROFILE)
                              || (state == STATE_LIMIT);

    top_capacity u_capacity (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .restart        (capacity_restart),
        .min_sum        (min_sum),
        .pool_posted    (pool_posted),
        .pool_nonposted (pool_nonposted),
        .cpl_headers    (cpl_headers),
        .cpl_rows       (cpl_rows),
        .window_ph      (window_ph),
        .window_pd      (window_pd),
        .window_nph     (window_nph),
        .window_npd     (window_npd),
        .checked        (capacity_checked),
        .holds          (capacity_holds)
    );

    // -----------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------

    logic [3:0][31:0] counter;
    logic [3:0]       counter_event;

    assign counter_event = {refuse_now || enable_fail, error_event};

    // A clear in the cycle of an event keeps that event.
    for (genvar k = 0; k < 4; k++) begin : g_counter
        always_ff @(posedge core_clk) begin
            if (!core_rst_n) begin
                counter[k] <= '0;
            end else if (apply_now && hit_counter[k]) begin
                counter[k] <= 32'(counter_event[k]);
            end else if (counter_event[k] && (counter[k] != '1)) begin
                counter[k] <= counter[k] + 32'd1;
            end
        end
    end

    // -----------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------

    always_comb begin
        read_data = '0;

        if (hit_id) begin
            read_data = ID_VALUE;
        end

        if (hit_status) begin
            read_data[4:0] = {capacity_holds, idle, all_empty, fc_enable, ready};
        end

        if (hit_control) begin
            read_data[0] = fc_enable;
        end

        if (hit_window_posted) begin
            read_data[27:16] = window_pd;
            read_data[7:0]   = window_ph;
        end

        if (hit_window_nonposted) begin
            read_data[27:16] = window_npd;
            read_data[7:0]   = window_nph;
        end

        for (int b = 0; b < 4; b++) begin
            if (hit_pool[b]) begin
                read_data[15:0] = pool[b];
            end
            if (hit_cpl_space[b]) begin
                read_data[15:0] = cpl_space[b];
            end
            if (hit_counter[b]) begin
                read_data = counter[b];
            end
        end

        for (int p = 0; p < 8; p++) begin
            if (hit_min[p]) begin
                read_data[15:0] = profile_min[p];
            end
            if (hit_ceiling[p]) begin
                read_data[15:0] = profile_ceiling[p];
            end
        end

        if (hit_function_select) begin
            read_data[10:0] = function_select;
        end
    end

    // -----------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------

    // State is random until the first reset, so checks wait for it.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // no acknowledge while a limit byte is still on its way to a bank
    always_ff @(posedge core_clk) begin
        if (core_rst_n && reset_seen && acknowledge) begin
            assert (!limit_flight);
        end
    end

    // every bank's copy is whole when the banks first report ready
    logic ready_before;

    always_ff @(posedge core_clk) begin
        ready_before <= ready;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && reset_seen && ready && !ready_before) begin
            assert (!limit_flight);
        end
    end

endmodule
