// ---------------------------------------------------------------------
// reset_tb.sv
// Four-state check of control outputs after each reset
// ---------------------------------------------------------------------

`timescale 1ps/100fs

module reset_tb;

    // =================================================================
    // Settings
    // =================================================================

    localparam real CORE_HALF_PERIOD = 444.4;
    localparam real REG_HALF_PERIOD  = 5000.0;

    // Unknowns are counted from this edge of each clock after the power-up
    // assertion, and from then on in every cycle, so the later resets are
    // checked from their assertion. A domain's control flops are all reset
    // by the third edge with the pin low (synchronizer, top flops, partition
    // reset register), and the interface asks for at least four.
    parameter  int  CHECK_FROM_EDGE  = 4;

    localparam int  CORE_RESET_CYCLES = 16;
    localparam int  REG_RESET_CYCLES  = 6;
    localparam int  READY_TIMEOUT     = 400;
    localparam int  ACK_TIMEOUT       = 48;

    localparam logic [11:0] STATUS           = 12'h004;
    localparam logic [11:0] CONTROL          = 12'h008;
    localparam logic [11:0] WINDOW_POSTED    = 12'h010;
    localparam logic [11:0] WINDOW_NONPOSTED = 12'h014;
    localparam logic [11:0] FUNCTION_SELECT  = 12'h080;

    // =================================================================
    // Ports
    // =================================================================

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    logic         ll_valid = 1'b0;
    logic         ll_sop = 1'b0;
    logic         ll_eop = 1'b0;
    logic [255:0] ll_data = '0;
    logic [7:0]   ll_dwen = '0;
    logic [31:0]  ll_digest = '0;

    wire          cr_ready;
    wire          cr_enable;
    wire  [7:0]   cr_init_ph;
    wire  [11:0]  cr_init_pd;
    wire  [7:0]   cr_init_nph;
    wire  [11:0]  cr_init_npd;
    wire  [3:0]   cr_ph_inc;
    wire  [7:0]   cr_pd_inc;
    wire  [3:0]   cr_nph_inc;
    wire  [3:0]   cr_npd_inc;

    wire          app_valid;
    logic         app_ready = 1'b1;
    wire          app_sop;
    wire          app_eop;
    wire  [255:0] app_data;
    wire  [7:0]   app_dwen;
    wire  [10:0]  app_func;
    logic         app_pause_valid = 1'b0;
    logic [10:0]  app_pause_func = '0;
    logic [1:0]   app_pause_class = '0;
    logic         app_pause_set = 1'b0;

    logic         rsv_valid = 1'b0;
    wire          rsv_ready;
    logic         rsv_release = 1'b0;
    logic [9:0]   rsv_tag = '0;
    logic [10:0]  rsv_func = '0;
    logic [7:0]   rsv_len = '0;
    wire          rsv_resp_valid;
    wire  [9:0]   rsv_resp_tag;
    wire          rsv_resp_granted;

    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire          reg_error;

    rxcm_top u_dut (.*);

    always #(CORE_HALF_PERIOD) core_clk = !core_clk;
    always #(REG_HALF_PERIOD)  reg_clk  = !reg_clk;

    // =================================================================
    // Unknown check
    // =================================================================

    // app_data, app_dwen, app_func, rsv_resp_tag and reg_rdata are
    // qualified by a valid or an acknowledge. scan_out carries only
    // shift data.
    localparam int PHASES = 3;
    string phase_name [PHASES] = '{"power-up reset", "core reset", "register reset"};

    int    phase = 0;
    bit    core_checking = 1'b0;
    bit    reg_checking = 1'b0;
    int    core_samples [PHASES] = '{0, 0, 0};
    int    reg_samples [PHASES] = '{0, 0, 0};
    int    unknowns [PHASES] = '{0, 0, 0};
    string first_unknown [PHASES] = '{"", "", ""};
    string problems [PHASES] = '{"", "", ""};
    int    app_beats = 0;
    int    responses = 0;
    int    credit_returns = 0;

    function automatic void note_unknown(string name, logic [11:0] value, int width);
        string line;
        string bits;
        unknowns[phase]++;
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
            bits = {bits, $sformatf("%b", value[i])};
        end
        line = $sformatf("%s = %0d'b%s at %0.1f ns", name, width, bits, $realtime / 1000.0);
        if (first_unknown[phase] == "") begin
            first_unknown[phase] = line;
        end
        if (unknowns[phase] <= 10) begin
            $display("unknown in %s: %s", phase_name[phase], line);
        end
    endfunction

    function automatic void check(string name, logic [11:0] value, int width);
        if ($isunknown(value)) begin
            note_unknown(name, value, width);
        end
    endfunction

    always @(negedge core_clk) begin
        if (core_checking) begin
            core_samples[phase]++;
            check("cr_ready",         {11'd0, cr_ready},         1);
            check("cr_enable",        {11'd0, cr_enable},        1);
            check("cr_init_ph",       {4'd0, cr_init_ph},        8);
            check("cr_init_pd",       cr_init_pd,                12);
            check("cr_init_nph",      {4'd0, cr_init_nph},       8);
            check("cr_init_npd",      cr_init_npd,               12);
            check("cr_ph_inc",        {8'd0, cr_ph_inc},         4);
            check("cr_pd_inc",        {4'd0, cr_pd_inc},         8);
            check("cr_nph_inc",       {8'd0, cr_nph_inc},        4);
            check("cr_npd_inc",       {8'd0, cr_npd_inc},        4);
            check("app_valid",        {11'd0, app_valid},        1);
            check("app_sop",          {11'd0, app_sop},          1);
            check("app_eop",          {11'd0, app_eop},          1);
            check("rsv_ready",        {11'd0, rsv_ready},        1);
            check("rsv_resp_valid",   {11'd0, rsv_resp_valid},   1);
            check("rsv_resp_granted", {11'd0, rsv_resp_granted}, 1);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_checking) begin
            reg_samples[phase]++;
            check("reg_ack",   {11'd0, reg_ack},   1);
            check("reg_error", {11'd0, reg_error}, 1);
        end
    end

    function automatic void problem(string text);
        $display("problem in %s: %s", phase_name[phase], text);
        if (problems[phase] == "") begin
            problems[phase] = text;
        end
    endfunction

    // Phases after the current one are reported as not reached.
    task automatic finish_run();
        $display("activity: %0d beats on app_, %0d reservation responses, %0d cycles with credit returned",
                 app_beats, responses, credit_returns);
        for (int p = 0; p < PHASES; p++) begin
            if (p > phase) begin
                $display("FAIL %s: not reached", phase_name[p]);
                continue;
            end
            if (unknowns[p] == 0 && problems[p] == "") begin
                $display("PASS %s: %0d core and %0d register cycles with every control output known",
                         phase_name[p], core_samples[p], reg_samples[p]);
            end
            if (unknowns[p] != 0) begin
                $display("FAIL %s: %0d unknown samples in %0d core and %0d register cycles, first %s",
                         phase_name[p], unknowns[p], core_samples[p], reg_samples[p], first_unknown[p]);
            end
            if (problems[p] != "") begin
                $display("FAIL %s: %s", phase_name[p], problems[p]);
            end
        end
        $display("reset check finished at %0.1f ns", $realtime / 1000.0);
        $finish;
    endtask

    // =================================================================
    // Stimulus tasks
    // =================================================================

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic reg_cycles(int count);
        repeat (count) @(posedge reg_clk);
    endtask

    task automatic wait_ready(string after);
        int waited;
        waited = 0;
        while (cr_ready !== 1'b1 && waited < READY_TIMEOUT) begin
            @(posedge core_clk);
            waited++;
        end
        if (cr_ready !== 1'b1) begin
            problem($sformatf("cr_ready not high %0d cycles after %s", READY_TIMEOUT, after));
        end else begin
            $display("cr_ready high %0d cycles after %s", waited, after);
        end
    endtask

    // Four-phase request, acknowledged low when reg_ack never came
    task automatic reg_access(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] result,
                              output bit acknowledged);
        int waited;
        @(posedge reg_clk);
        reg_req   <= 1'b1;
        reg_write <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
        acknowledged = (reg_ack === 1'b1);
        result = reg_rdata;
        reg_req <= 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    endtask

    task automatic reg_write_checked(logic [11:0] address, logic [31:0] data);
        logic [31:0] result;
        bit          acknowledged;
        reg_access(1'b1, address, data, result, acknowledged);
        if (!acknowledged) begin
            problem($sformatf("no reg_ack for the write of 0x%03h", address));
        end
    endtask

    // 3-dword memory write of 8 dwords, or a 1-dword read, to a function
    task automatic send_tlp(bit write, logic [10:0] func);
        logic [31:0] dword0;
        logic [31:0] dword1;
        logic [31:0] dword2;
        dword0 = {write ? 3'b010 : 3'b000, 5'b00000, 14'd0, write ? 10'd8 : 10'd1};
        dword1 = {16'h0100, 8'h00, 8'hFF};
        dword2 = {9'd0, func, 12'd0};
        @(posedge core_clk);
        ll_valid <= 1'b1;
        ll_sop   <= 1'b1;
        ll_eop   <= !write;
        ll_data  <= {160'd0, dword2, dword1, dword0};
        ll_dwen  <= 8'h07;
        if (write) begin
            @(posedge core_clk);
            ll_sop  <= 1'b0;
            ll_eop  <= 1'b1;
            ll_data <= {8{21'd0, func}};
            ll_dwen <= 8'hFF;
        end
        @(posedge core_clk);
        ll_valid <= 1'b0;
        ll_sop   <= 1'b0;
        ll_eop   <= 1'b0;
        ll_dwen  <= 8'h00;
    endtask

    task automatic traffic();
        int waited;
        for (int bank = 0; bank < 4; bank++) begin
            send_tlp(1'b1, {bank[1:0], 9'd5});
            send_tlp(1'b0, {bank[1:0], 9'd6});
        end
        @(posedge core_clk);
        app_pause_valid <= 1'b1;
        app_pause_func  <= 11'h207;
        app_pause_class <= 2'd1;
        app_pause_set   <= 1'b1;
        rsv_valid       <= 1'b1;
        rsv_tag         <= 10'd9;
        rsv_func        <= 11'h005;
        rsv_len         <= 8'd16;
        @(posedge core_clk);
        app_pause_valid <= 1'b0;
        waited = 0;
        while (rsv_ready !== 1'b1 && waited < READY_TIMEOUT) begin
            @(posedge core_clk);
            waited++;
        end
        rsv_valid <= 1'b0;
        if (rsv_ready !== 1'b1) begin
            problem("rsv_ready never high for the reservation");
        end
    endtask

    // =================================================================
    // Sequence
    // =================================================================

    // The sequence ends near 1.1 us of simulated time.
    initial begin
        #(3_000_000);
        problem("stimulus did not finish in time");
        finish_run();
    end

    logic [31:0] read_data;
    bit          acknowledged;
    bit          held_beat;
    bit          core_request_done;

    always @(posedge core_clk) begin
        if (app_valid === 1'b1 && app_ready === 1'b1) begin
            app_beats++;
        end
        if (rsv_resp_valid === 1'b1) begin
            responses++;
        end
        if (|{cr_ph_inc, cr_pd_inc, cr_nph_inc, cr_npd_inc} === 1'b1) begin
            credit_returns++;
        end
    end

    initial begin
        // power-up, both resets from time zero
        fork
            begin
                core_cycles(CHECK_FROM_EDGE);
                core_checking = 1'b1;
            end
            begin
                reg_cycles(CHECK_FROM_EDGE);
                reg_checking = 1'b1;
            end
        join
        reg_cycles(REG_RESET_CYCLES - CHECK_FROM_EDGE);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        wait_ready("the power-up reset");

        // Later phases mean nothing once the power-up reset has failed.
        if (unknowns[0] != 0 || problems[0] != "") begin
            finish_run();
        end

        reg_write_checked(WINDOW_POSTED, 32'h0040_0008);
        reg_write_checked(WINDOW_NONPOSTED, 32'h0008_0008);
        reg_write_checked(CONTROL, 32'h0000_0001);
        reg_access(1'b0, STATUS, 32'd0, read_data, acknowledged);
        if (!acknowledged || read_data[1] !== 1'b1) begin
            problem($sformatf("flow control not enabled, STATUS 0x%08h", read_data));
        end
        traffic();
        core_cycles(40);

        // core reset alone, with beats held at app_ and a request in flight
        @(posedge core_clk);
        app_ready <= 1'b0;
        traffic();
        core_cycles(20);
        fork
            begin
                reg_access(1'b0, FUNCTION_SELECT, 32'd0, read_data, acknowledged);
                core_request_done = acknowledged;
            end
            begin
                reg_cycles(1);
                @(negedge core_clk);
                held_beat = (app_valid === 1'b1);
                $display("core reset at %0.1f ns: app_valid %b, reg_req %b, %0d beats and %0d responses so far",
                         $realtime / 1000.0, app_valid, reg_req, app_beats, responses);
                phase = 1;
                core_rst_n = 1'b0;
                core_cycles(CORE_RESET_CYCLES);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                @(posedge core_clk);
                app_ready <= 1'b1;
                wait_ready("the core reset");
            end
        join
        if (!held_beat || app_beats == 0 || responses == 0) begin
            problem("no traffic in flight at the core reset");
        end
        if (!core_request_done) begin
            problem("the request in flight at the core reset was never acknowledged");
        end

        // register reset alone, in the middle of a handshake
        traffic();
        @(posedge reg_clk);
        reg_req   <= 1'b1;
        reg_write <= 1'b0;
        reg_addr  <= STATUS;
        reg_cycles(2);
        @(negedge reg_clk);
        $display("register reset at %0.1f ns: reg_req %b, reg_ack %b", $realtime / 1000.0, reg_req, reg_ack);
        phase = 2;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_cycles(REG_RESET_CYCLES);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        traffic();
        reg_access(1'b0, STATUS, 32'd0, read_data, acknowledged);
        if (!acknowledged) begin
            problem("no reg_ack for the first request after the register reset");
        end
        core_cycles(60);

        finish_run();
    end

endmodule
