// Scan shift testbenches
`timescale 1ns/1ps

// Shift a walking one and a pseudo-random stream through every chain
module scan_shift_driver #(
    parameter int CHAINS     = 8,
    parameter int STREAM_MAX = 4096,
    parameter int WALK       = 64
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam realtime PERIOD = 10.0ns;
    localparam int REPORT_LIMIT = 4;

    int  length [CHAINS];
    bit  inverted [CHAINS];
    bit  stream [CHAINS][STREAM_MAX];
    int  errors [CHAINS];
    int  early [CHAINS];
    int  longest;
    int  pattern_length;
    int  wrong_chains;

    initial clock = 1'b0;

    // Read the walker's chain table
    task automatic read_chains();
        string path;
        int    file;
        int    count;
        int    index;
        int    flops;
        int    parity;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "FAIL: scan shift: no +chains=FILE given");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "FAIL: scan shift: cannot open %s", path);
        if ($fscanf(file, "%d", count) != 1 || count != CHAINS)
            $fatal(1, "FAIL: scan shift: %s lists %0d chains, the design has %0d", path, count, CHAINS);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d %d", index, flops, parity) != 3 || index != chain)
                $fatal(1, "FAIL: scan shift: cannot read the row of chain %0d in %s", chain, path);
            if (flops < 1)
                $fatal(1, "FAIL: scan shift: chain %0d has no flop", chain);
            length[chain] = flops;
            inverted[chain] = parity[0];
            if (flops > longest)
                longest = flops;
        end
        $fclose(file);
    endtask

    // Make each chain's stream: a one walking through zeros, then a 31-bit LFSR of its own seed
    task automatic make_streams();
        bit [30:0] lfsr;
        pattern_length = longest + WALK + 64;
        if (pattern_length + longest > STREAM_MAX)
            $fatal(1, "FAIL: scan shift: chains of %0d flops need a larger STREAM_MAX", longest);
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 31'h1234567 ^ (31'(chain) * 31'h9E3779B);
            if (lfsr == '0)
                lfsr = 31'h1;
            for (int k = 0; k < pattern_length; k++) begin
                if (k < WALK) begin
                    stream[chain][k] = (k == 8 + chain % (WALK - 16));
                end else begin
                    stream[chain][k] = lfsr[30];
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                end
            end
        end
    endtask

    // Compare one output with the stream shifted in a chain's length before
    task automatic compare(input int chain, input int shifts);
        logic expected;
        logic seen;
        int   position;
        seen = scan_out[chain];
        position = shifts - length[chain];
        if (position < 0) begin
            if (!$isunknown(seen)) begin
                early[chain]++;
                if (early[chain] <= REPORT_LIMIT)
                    $display("  scan_out[%0d] is %b after %0d shifts, before the chain's %0d flops are full",
                             chain, seen, shifts, length[chain]);
            end
        end else if (position < pattern_length) begin
            expected = stream[chain][position] ^ inverted[chain];
            if (seen !== expected) begin
                errors[chain]++;
                if (errors[chain] <= REPORT_LIMIT)
                    $display("  scan_out[%0d] is %b after %0d shifts, bit %0d of the stream into scan_in[%0d] gives %b",
                             chain, seen, shifts, position, chain, expected);
            end
        end
    endtask

    initial begin
        read_chains();
        make_streams();
        $display("scan shift: %0d chains, longest %0d flops, %0d bits a chain, %0d shifts",
                 CHAINS, longest, pattern_length, pattern_length + longest);
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            early[chain] = 0;
            scan_in[chain] = stream[chain][0];
        end

        // Sample at the falling edge, then present the next bit
        for (int shifts = 0; shifts <= pattern_length + longest; shifts++) begin
            #(PERIOD / 2);
            clock = 1'b1;
            #(PERIOD / 2);
            clock = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                compare(chain, shifts + 1);
                scan_in[chain] = (shifts + 1 < pattern_length) ? stream[chain][shifts + 1] : 1'b0;
            end
            if ((shifts + 1) % 500 == 0)
                $display("scan shift: %0d shifts done", shifts + 1);
        end

        // Report each chain
        wrong_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || early[chain] != 0) begin
                wrong_chains++;
                $error("scan_out[%0d] differs from the stream shifted into scan_in[%0d]: %0d wrong bits, %0d known bits before %0d shifts",
                       chain, chain, errors[chain], early[chain], length[chain]);
            end else begin
                $display("chain %0d: %0d flops, %s inversion, stream matched", chain, length[chain],
                         inverted[chain] ? "odd" : "even");
            end
        end
        if (wrong_chains != 0)
            $display("FAIL: scan shift, %0d of %0d chains wrong", wrong_chains, CHAINS);
        else
            $display("PASS: scan shift, %0d chains", CHAINS);
        $finish;
    end

endmodule

// Tile: its clock is the scan clock
module scan_shift_tile_tb;

    logic       clock;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    scan_shift_driver #(.CHAINS(8)) u_driver (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    epc_tile dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .run            (1'b0),
        .step_active    (1'b0),
        .instr_word     ('0),
        .xchg_in_valid  (1'b0),
        .xchg_in        ('0),
        .xchg_out_valid (),
        .xchg_out       (),
        .guard_valid    (),
        .guard_value    (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule

// Cluster in mode shift: both clock muxes take scan_clk
module scan_shift_cluster_tb;

    logic        clock;
    logic [63:0] scan_in;
    logic [63:0] scan_out;

    scan_shift_driver #(.CHAINS(64)) u_driver (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    epc_cluster dut (
        .clk            (1'b0),
        .ring_clk       (1'b0),
        .scan_clk       (clock),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .link_in_valid  (1'b0),
        .link_in_flag   (1'b0),
        .link_in_data   ('0),
        .link_in_ready  (),
        .link_out_valid (),
        .link_out_flag  (),
        .link_out_data  (),
        .link_out_ready (1'b0),
        .ctl_start      (1'b0),
        .ctl_stop       (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   ('0),
        .ring_in_ready  (),
        .ring_out_valid (),
        .ring_out_data  (),
        .ring_out_ready (1'b0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
