// ---------------------------------------------------------------------
// rxcm_tb_scan.sv
// Scan ports of the rxcm_top RTL
// ---------------------------------------------------------------------
//
// The RTL holds no scan chain: the flow stitches them, and the top's
// scan_out is driven to zero in the RTL (Top level, section 9). This bench
// checks that value at every edge of both clocks, through a power-up
// reset, in the functional mode and in the shift mode, with scan_in
// changing in every core cycle. In a laid-out netlist scan_out is the end
// of a chain, which the scan shift simulation checks, so this bench runs on
// the RTL only, as an extra bench of the mutant and coverage checks, and
// not in the netlist simulations of the design's own bench.

`timescale 1ns/1ps

module rxcm_tb_scan;

    localparam int CYCLES_RESET = 60;
    localparam int CYCLES_MODE  = 300;
    localparam int READY_LIMIT  = 400;

    `include "rxcm_tb_dut.svh"

    int  errors;
    int  samples;
    int  core_cycle;

    // ---------------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------------

    task automatic sample(string edge_name);
        samples++;
        if (bus.scan_out !== 8'h00) begin
            errors++;
            if (errors <= 10) begin
                $display("ERROR core cycle %0d, %s: scan_out %b, expected 00000000 (scan_en %b, test_mode %b)",
                         core_cycle, edge_name, bus.scan_out, bus.scan_en, bus.test_mode);
            end
        end
    endtask

    always @(posedge bus.core_clk) begin
        core_cycle++;
        sample("core_clk rise");
    end
    always @(negedge bus.core_clk) sample("core_clk fall");
    always @(posedge bus.reg_clk)  sample("reg_clk rise");
    always @(negedge bus.reg_clk)  sample("reg_clk fall");

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    task automatic run_mode(bit shift, int count);
        bus.scan_en   = shift;
        bus.test_mode = shift;
        repeat (count) begin
            @(posedge bus.core_clk);
            #0.1;
            bus.scan_in = 8'($urandom);
        end
    endtask

    initial begin
        int waited;
        bus.core_rst_n = 0;
        bus.reg_rst_n  = 0;
        bus.app_ready  = 1;
        repeat (CYCLES_RESET) @(posedge bus.core_clk);
        #0.3;
        bus.reg_rst_n  = 1;
        #0.2;
        bus.core_rst_n = 1;
        waited = 0;
        while (bus.cr_ready !== 1'b1) begin
            @(posedge bus.core_clk);
            waited++;
            if (waited > READY_LIMIT) begin
                errors++;
                $display("ERROR cr_ready did not rise within %0d cycles of the reset", READY_LIMIT);
                break;
            end
        end
        run_mode(0, CYCLES_MODE);
        run_mode(1, CYCLES_MODE);
        run_mode(0, CYCLES_MODE);
        $display("scan ports: %0d samples of scan_out, %0d wrong", samples, errors);
        if (samples < 4 * CYCLES_MODE || errors != 0) begin
            $display("BENCH FAIL (%0d errors)", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5000;
        $display("ERROR watchdog expired at core cycle %0d", core_cycle);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
