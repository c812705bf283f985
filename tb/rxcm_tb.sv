// ---------------------------------------------------------------------
// rxcm_tb.sv
// Self-checking top-level testbench of rxcm_top
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module rxcm_tb;
    import rxcm_tb_pkg::*;
    import rxcm_tb_model_pkg::*;
    import rxcm_tb_bench_pkg::*;

    `include "rxcm_tb_dut.svh"

    reference_model model;
    bench           test;
    string          test_name;

    // ---------------------------------------------------------------------
    // Model, agents and test
    // ---------------------------------------------------------------------

    always @(posedge bus.core_clk) begin
        if (model != null) begin
            model.core_edge();
            test.track_credit();
            test.stream_step();
            test.drive_ready();
        end
    end

    always @(posedge bus.reg_clk) begin
        if (model != null) model.reg_edge();
    end

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed_random(seed);
        model = new(bus);
        test = new(bus, model);
        fork
            test.link_driver();
        join_none
        test.run(test_name);
    end

    // Watchdog
    initial begin
        #80000;
        $display("ERROR watchdog expired in test %s at cycle %0d", test_name, model.cycle);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
