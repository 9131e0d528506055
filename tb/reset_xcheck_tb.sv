// Reset X-check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam realtime CORE_PERIOD = 0.9ns;
    localparam realtime RING_PERIOD = 4.0ns;

    // Edges from a port's assertion to the registers' reset: two synchronizer flops, one
    // distribution stage, then the register itself
    localparam int RESET_DEPTH = 4;
    localparam int RESET_CYCLES = RESET_DEPTH + 4;
    localparam int TIMEOUT_RING_CYCLES = 400;

    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic        link_in_valid;
    logic        link_in_flag;
    logic [31:0] link_in_data;
    logic        link_in_ready;
    logic        link_out_valid;
    logic        link_out_flag;
    logic [31:0] link_out_data;
    logic        ctl_start;
    logic        ctl_stop;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_in_ready;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [63:0] scan_out;

    epc_cluster dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .scan_clk       (1'b0),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .link_in_valid  (link_in_valid),
        .link_in_flag   (link_in_flag),
        .link_in_data   (link_in_data),
        .link_in_ready  (link_in_ready),
        .link_out_valid (link_out_valid),
        .link_out_flag  (link_out_flag),
        .link_out_data  (link_out_data),
        .link_out_ready (1'b1),
        .ctl_start      (ctl_start),
        .ctl_stop       (ctl_stop),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_ready  (ring_in_ready),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_ready (1'b1),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // Clocks, started after the resets assert, the ring clock off the core clock's phase
    logic clocks_on = 1'b0;
    initial clk = 1'b0;
    initial ring_clk = 1'b0;
    always begin
        wait (clocks_on);
        #(CORE_PERIOD / 2) clk = ~clk;
    end
    initial begin
        wait (clocks_on);
        #0.3ns;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    int core_cycle = 0;
    int ring_cycle = 0;
    int core_release = -1;
    int ring_release = -1;
    always @(posedge clk) core_cycle++;
    always @(posedge ring_clk) ring_cycle++;

    // Control outputs, judged mid-cycle once the resets have acted
    int    unknown_count [string];
    int    first_unknown [string];
    string unknown_domain [string];
    int core_checked = 0;
    int ring_checked = 0;
    int wrong_answers = 0;

    function automatic void note(input string name, input logic [31:0] value, input int width,
                                 input int cycle, input string domain);
        logic [31:0] mask;
        mask = (width == 32) ? '1 : (32'd1 << width) - 1;
        if (!$isunknown(value & mask))
            return;
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            first_unknown[name] = cycle;
            unknown_domain[name] = domain;
            if (width == 1)
                $display("  %s is %b in %s cycle %0d", name, value[0], domain, cycle);
            else
                $display("  %s is %h in %s cycle %0d", name, value & mask, domain, cycle);
        end
        unknown_count[name]++;
    endfunction

    always @(negedge clk) begin
        if (core_cycle >= RESET_DEPTH) begin
            core_checked++;
            note("link_in_ready", 32'(link_in_ready), 1, core_cycle, "core");
            note("link_out_valid", 32'(link_out_valid), 1, core_cycle, "core");
            if (link_out_valid === 1'b1) begin
                note("link_out_data", 32'(link_out_data), 32, core_cycle, "core");
                note("link_out_flag", 32'(link_out_flag), 1, core_cycle, "core");
            end
            for (int chain = 0; chain < 64; chain++)
                note($sformatf("scan_out[%0d]", chain), 32'(scan_out[chain]), 1, core_cycle, "core");
        end
    end

    always @(negedge ring_clk) begin
        if (ring_cycle >= RESET_DEPTH) begin
            ring_checked++;
            note("ring_in_ready", 32'(ring_in_ready), 1, ring_cycle, "ring");
            note("ring_out_valid", 32'(ring_out_valid), 1, ring_cycle, "ring");
            if (ring_out_valid === 1'b1)
                note("ring_out_data", 32'(ring_out_data), 16, ring_cycle, "ring");
        end
    end

    // Flits that leave the node
    logic [15:0] received [$];
    int link_words_out = 0;
    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1)
            received.push_back(ring_out_data);
    end
    always @(negedge clk) begin
        if (link_out_valid === 1'b1)
            link_words_out++;
    end

    // Send one flit, starting at a falling edge of the ring clock
    task automatic ring_send(input logic [15:0] flit);
        int waited;
        ring_in_valid = 1'b1;
        ring_in_data = flit;
        waited = 0;
        while (ring_in_ready !== 1'b1) begin
            @(negedge ring_clk);
            if (++waited > TIMEOUT_RING_CYCLES)
                $fatal(1, "FAIL: reset X check: ring_in_ready stayed low for %0d ring cycles", waited);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // Send a packet and take the two flits that come back
    task automatic ring_packet(input string what, input logic [15:0] header, input logic [15:0] data,
                               input logic [15:0] expect_header, input logic [15:0] expect_data);
        int waited;
        received.delete();
        ring_send(header);
        ring_send(data);
        waited = 0;
        while (received.size() < 2) begin
            @(negedge ring_clk);
            if (++waited > TIMEOUT_RING_CYCLES)
                $fatal(1, "FAIL: reset X check: no answer to the %s within %0d ring cycles", what, waited);
        end
        if (received[0] !== expect_header || received[1] !== expect_data) begin
            wrong_answers++;
            $error("%s gave %h %h, expected %h %h", what, received[0], received[1], expect_header, expect_data);
        end else
            $display("%s: %h %h", what, received[0], received[1]);
    endtask

    // Offer one link word while the cluster is stopped, which discards it
    task automatic link_word(input logic [31:0] data);
        int waited;
        @(negedge clk);
        link_in_valid = 1'b1;
        link_in_flag = 1'b1;
        link_in_data = data;
        waited = 0;
        while (link_in_ready !== 1'b1) begin
            @(negedge clk);
            if (++waited > 4 * TIMEOUT_RING_CYCLES)
                $fatal(1, "FAIL: reset X check: link_in_ready stayed low for %0d core cycles", waited);
        end
        @(negedge clk);
        link_in_valid = 1'b0;
        link_in_flag = 1'b0;
        link_in_data = '0;
    endtask

    initial begin
        int failed;

        // Power up with the resets unknown, then assert them
        rst_n = 1'bx;
        ring_rst_n = 1'bx;
        link_in_valid = 1'b0;
        link_in_flag = 1'b0;
        link_in_data = '0;
        ctl_start = 1'b0;
        ctl_stop = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        #0.5ns;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.5ns;
        clocks_on = 1'b1;
        $display("reset X check: resets asserted for %0d ring cycles", RESET_CYCLES);

        // Release both resets
        wait (ring_cycle == RESET_CYCLES);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        core_release = core_cycle;
        ring_release = ring_cycle;
        $display("reset X check: resets released at core cycle %0d, ring cycle %0d", core_release, ring_release);

        // Run idle, then read registers, discard a link word and pass a packet on
        repeat (16) @(negedge ring_clk);
        ring_packet("read of ID", 16'h0000, 16'h0000, 16'h8000, 16'hEC01);
        link_word(32'hA5C3_0F69);
        ring_packet("read of DISCARD", 16'h0005, 16'h0000, 16'h8005, 16'h0001);
        ring_packet("read of STATUS", 16'h0003, 16'h0000, 16'h8003, 16'h0000);
        ring_packet("packet for the next node", 16'h4112, 16'h5A5A, 16'h4012, 16'h5A5A);
        ring_packet("read of an unmapped address", 16'h007F, 16'h0000, 16'hC07F, 16'h0000);
        repeat (32) @(negedge ring_clk);

        // Report
        failed = 0;
        foreach (unknown_count[name]) begin
            failed++;
            $error("%s is unknown after the resets acted, first in %s cycle %0d, in %0d of %0d %s cycles",
                   name, unknown_domain[name], first_unknown[name], unknown_count[name],
                   unknown_domain[name] == "core" ? core_checked : ring_checked, unknown_domain[name]);
        end
        if (link_words_out != 0)
            $display("  note: %0d link words came out while stopped", link_words_out);
        if (failed != 0 || wrong_answers != 0)
            $display("FAIL: reset X check, %0d outputs unknown, %0d wrong answers", failed, wrong_answers);
        else
            $display("PASS: reset X check, %0d core and %0d ring cycles without an unknown control output",
                     core_checked, ring_checked);
        $finish;
    end

endmodule
