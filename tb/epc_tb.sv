// Cluster testbench
`timescale 1ns/1ps

module epc_tb;

    import epc_model_pkg::*;
    import epc_tb_gen_pkg::*;

    // Ports of the cluster
    logic        clk;
    logic        ring_clk;
    logic        scan_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic        link_in_valid;
    logic        link_in_flag;
    logic [31:0] link_in_data;
    logic        link_in_ready;
    logic        link_out_valid;
    logic        link_out_flag;
    logic [31:0] link_out_data;
    logic        link_out_ready;
    logic        ctl_start;
    logic        ctl_stop;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_in_ready;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        ring_out_ready;
    logic        test_mode;
    logic        scan_en;
    logic [63:0] scan_in;
    logic [63:0] scan_out;

    epc_cluster dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .link_in_valid  (link_in_valid),
        .link_in_flag   (link_in_flag),
        .link_in_data   (link_in_data),
        .link_in_ready  (link_in_ready),
        .link_out_valid (link_out_valid),
        .link_out_flag  (link_out_flag),
        .link_out_data  (link_out_data),
        .link_out_ready (link_out_ready),
        .ctl_start      (ctl_start),
        .ctl_stop       (ctl_stop),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (ring_out_ready),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench state
    string           test_name = "workload";
    longint unsigned cycle = 0;
    int              error_count = 0;
    epc_model        model = new();

    function automatic void note(input string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    function automatic void fail(input string text);
        error_count++;
        $error("[%0d] %s: %s", cycle, test_name, text);
    endfunction

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Clocks
    real core_period_ns = 0.9;
    real ring_period_ns = 4.0;

    initial begin
        if ($value$plusargs("period_ns=%f", core_period_ns))
            $display("core clock period %0.3f ns", core_period_ns);
        if ($value$plusargs("ring_period_ns=%f", ring_period_ns))
            $display("ring clock period %0.3f ns", ring_period_ns);
    end

    initial begin
        clk = 1'b0;
        #(0.001);
        forever #(core_period_ns / 2.0) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(0.001);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Scan and test inputs held
    initial begin
        scan_clk  = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        ctl_start = 1'b0;
        ctl_stop  = 1'b0;
    end

    // Both domains in reset from time zero, released together
    task automatic power_on();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        wait_clk(20);
        @(negedge ring_clk);
        @(negedge ring_clk);
        @(negedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(posedge ring_clk);
        @(negedge clk);
    endtask

    initial begin
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
    end

    `include "epc_tb_ring.svh"
    `include "epc_tb_link.svh"
    `include "epc_tb_tests_a.svh"
    `include "epc_tb_tests_b.svh"

    // Watchdog
    initial begin
        real limit_us;
        limit_us = 400.0;
        void'($value$plusargs("timeout_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.1f us", limit_us));
        $display("BENCH FAIL");
        $finish;
    end

    // Dispatch
    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        note($sformatf("test %s", test_name));
        power_on();
        case (test_name)
            "workload":     test_workload();
            "guards":       test_guards();
            "exchange":     test_exchange();
            "stores", "state_hold", "state_update", "net_groups": begin
                // Call each store test once, which keeps the Verilator build of the bench small
                if (test_name == "stores")
                    test_stores();
                if (test_name == "stores" || test_name == "state_hold")
                    test_state_hold();
                if (test_name == "stores" || test_name == "state_update")
                    test_state_update();
                if (test_name == "stores" || test_name == "net_groups")
                    test_net_groups();
            end
            "load":         test_load();
            "link":         test_link();
            "control":      test_control();
            "ring", "counter_carry": begin
                if (test_name == "ring")
                    test_ring();
                test_counter_carry();
            end
            "reset_core":   test_reset_core();
            "reset_ring":   test_reset_ring();
            "bist":         test_bist();
            "bist_stuck":   test_bist_stuck();
            default:        fail($sformatf("no test named %s", test_name));
        endcase
        foreach (model.problems[i])
            fail($sformatf("model: %s", model.problems[i]));
        note($sformatf("%0d errors, %0d link words checked", error_count, link_out_count));
        print_figure("cycles", real'(cycle));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
