// Ring, reset, BIST and store tests

localparam logic [15:0] CHIP_ID           = 16'hEC01;
localparam logic [15:0] CHIP_CONFIG       = {4'h0, 4'(TILES), 8'(LANES)};
localparam logic [15:0] STATUS_BIST_MASK  = 16'h001C;
localparam logic [15:0] FLAGS_MASK        = 16'h003F;
localparam int          BIST_LIMIT_CYCLES = 20000;
localparam int          MACRO_COUNT       = TILES * MACROS;

int unsigned core_reset_edges = 0;

// Check the link ports stay idle while the core is reset
always @(posedge clk) begin
    if (rst_n !== 1'b1 && test_mode === 1'b0) begin
        core_reset_edges++;
        if (core_reset_edges >= 3 && (link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
            fail($sformatf("core in reset: link_in_ready=%b link_out_valid=%b, expected 0 0",
                           link_in_ready, link_out_valid));
    end else begin
        core_reset_edges = 0;
    end
end

// Change a reset between clock edges, so no process sees it at an edge
task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    model.core_reset();
endtask

task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
endtask

task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
endtask

task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
endtask

// Poll STATUS until one bit takes a value
task automatic wait_status(input int index, input bit value, input int limit_cycles,
                           output logic [15:0] status, output longint unsigned waited);
    longint unsigned start;
    start = cycle;
    do
        ring_read_value(RING_STATUS, status);
    while (status[index] !== value && cycle - start < limit_cycles);
    waited = cycle - start;
    if (status[index] !== value)
        fail($sformatf("STATUS[%0d] still %b after %0d cycles", index, status[index], waited));
endtask

task automatic read_wide(input logic [7:0] address, input int words, output logic [95:0] value);
    logic [15:0] part;
    value = '0;
    for (int i = 0; i < words; i++) begin
        ring_read_value(address + 8'(i), part);
        value[16*i +: 16] = part;
    end
endtask

// Check every register against its reset value
task automatic check_reset_values();
    ring_expect_read(RING_ID, CHIP_ID);
    ring_expect_read(RING_CONFIG, CHIP_CONFIG, 16'h0FFF);
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h003F);
    ring_expect_read(RING_FLAGS, 16'h0000, FLAGS_MASK);
    ring_expect_read(RING_DISCARD, 16'h0000);
    ring_expect_read(RING_GUARD_MISS, 16'h0000);
    for (int i = 0; i < 4; i++)
        ring_expect_read(RING_CYCLES + 8'(i), 16'h0000);
    for (int i = 0; i < 2; i++)
        ring_expect_read(RING_EMUL + 8'(i), 16'h0000);
    for (int i = 0; i < 6; i++)
        ring_expect_read(RING_BIST_FAIL + 8'(i), 16'h0000);
endtask

// Check CYCLES and EMUL_CLOCKS after a number of whole emulated clocks
task automatic check_cycle_counters(input longint unsigned expected_clocks);
    logic [95:0] cycles;
    logic [95:0] clocks;
    read_wide(RING_CYCLES, 4, cycles);
    read_wide(RING_EMUL, 2, clocks);
    if (clocks[31:0] !== 32'(expected_clocks) || cycles[63:0] !== 64'(expected_clocks) * 64'd256)
        fail($sformatf("counters: CYCLES %0d EMUL_CLOCKS %0d, expected %0d and %0d",
                       cycles[63:0], clocks[31:0], expected_clocks * 256, expected_clocks));
    else
        note($sformatf("counters: CYCLES %0d, EMUL_CLOCKS %0d", cycles[63:0], clocks[31:0]));
endtask

// Offer link words one after another, counting those taken while the core is out of reset
task automatic link_traffic(ref bit stop, ref int taken);
    bit accepted;
    while (!stop) begin
        link_try_send(32'($urandom), 1 + $urandom_range(3), accepted);
        if (accepted && rst_n === 1'b1)
            taken++;
        wait_clk($urandom_range(2));
    end
endtask

task automatic test_ring();
    logic [7:0]  read_only[$];
    logic [7:0]  unmapped[$];
    logic [15:0] value;
    logic [15:0] first;
    logic [15:0] status;
    bit          accepted;
    bit          stop_seen;
    longint unsigned waited;

    note("ring: reset values");
    check_reset_values();

    note("ring: writes to read-only registers are ignored");
    read_only = '{RING_ID, RING_CONFIG, RING_STATUS, RING_CYCLES, RING_CYCLES + 8'd3, RING_EMUL + 8'd1,
                  RING_BIST_FAIL, RING_BIST_FAIL + 8'd5};
    foreach (read_only[i])
        ring_expect_write(read_only[i], 16'($urandom) | 16'h0001);
    ring_expect_read(RING_ID, CHIP_ID);
    ring_expect_read(RING_CONFIG, CHIP_CONFIG, 16'h0FFF);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h003F);
    ring_expect_read(RING_CYCLES, 16'h0000);
    ring_expect_read(RING_CYCLES + 8'd3, 16'h0000);
    ring_expect_read(RING_EMUL + 8'd1, 16'h0000);
    ring_expect_read(RING_BIST_FAIL, 16'h0000);
    ring_expect_read(RING_BIST_FAIL + 8'd5, 16'h0000);

    note("ring: DISCARD counts");
    for (int i = 0; i < 5; i++) begin
        link_try_send(32'($urandom), 20, accepted);
        if (!accepted)
            fail("link word not taken while stopped");
    end
    ring_expect_read(RING_DISCARD, 16'd5);

    // Some unmapped addresses alias CONTROL and DISCARD in their low bits
    note("ring: unmapped addresses give error responses");
    unmapped = '{8'h07, 8'h0E, 8'h16, 8'h82, 8'hC5, 8'hFF};
    foreach (unmapped[i]) begin
        ring_expect_read(unmapped[i], 16'h0000, 16'hFFFF, 1'b1);
        ring_expect_write(unmapped[i], 16'hFFFF, 1'b1);
    end
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
    ring_expect_read(RING_DISCARD, 16'd5);

    note("ring: DISCARD and GUARD_MISS clear on a write");
    ring_expect_write(RING_DISCARD, 16'hBEEF);
    ring_expect_read(RING_DISCARD, 16'd0);
    ring_expect_write(RING_GUARD_MISS, 16'h1234);
    ring_expect_read(RING_GUARD_MISS, 16'd0);

    note("ring: CONTROL read and write");
    ring_expect_write(RING_CONTROL, 16'hFFFD);
    ring_expect_read(RING_CONTROL, 16'h0001, 16'h0003);
    ring_expect_write(RING_CONTROL, 16'hFFFC);
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);

    note("ring: FLAGS set by refused requests");
    ring_expect_write(RING_CONTROL, 16'h0001);
    ring_expect_write(RING_CONTROL, 16'h0003);
    ring_expect_read(RING_CONTROL, 16'h0001, 16'h0003);
    ring_expect_read(RING_STATUS, 16'h0000, STATUS_BIST_MASK);

    // Start while loading
    ctl_start_pulse();
    wait_clk(4);

    // An unknown opcode is dropped alone; a good header leaves the command incomplete
    link_try_send(32'hF000_0000, 20, accepted);
    if (!accepted)
        fail("loader did not take a header word");
    link_try_send(32'h1400_0000, 20, accepted);
    ring_expect_read(RING_STATUS, 16'h0001 << STATUS_INCOMPLETE, 16'h0001 | 16'h0001 << STATUS_INCOMPLETE);
    ring_expect_write(RING_CONTROL, 16'h0000);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h0001 << STATUS_INCOMPLETE);
    ring_expect_read(RING_FLAGS, 16'h0013, FLAGS_MASK);

    note("ring: FLAGS write one to clear");
    ring_expect_write(RING_FLAGS, 16'hFFC2);
    ring_expect_read(RING_FLAGS, 16'h0011, FLAGS_MASK);
    ring_expect_write(RING_FLAGS, 16'h0000);
    ring_expect_read(RING_FLAGS, 16'h0011, FLAGS_MASK);
    ring_expect_write(RING_FLAGS, 16'h0011);
    ring_expect_read(RING_FLAGS, 16'h0000, FLAGS_MASK);

    note("ring: registers while a program runs");
    load_program(small_program(8));
    stop_seen = 1'b0;
    fork
        run_clocks(3);
        begin
            wait_status(STATUS_RUNNING, 1'b1, 200, status, waited);
            ring_read_value(RING_CYCLES, first);
            ring_expect_write(RING_CONTROL, 16'h0001);
            ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
            ring_expect_read(RING_FLAGS, 16'h0001 << FLAG_LOAD_ENABLE_REFUSED, FLAGS_MASK);
            ring_read_value(RING_CYCLES, value);
            if (value <= first)
                fail($sformatf("CYCLES went from %0d to %0d while running", first, value));
            do begin
                ring_read_value(RING_STATUS, status);
                if (status[STATUS_RUNNING] && status[STATUS_STOP_PENDING])
                    stop_seen = 1'b1;
            end while (status[STATUS_RUNNING]);
        end
    join
    if (!stop_seen)
        fail("STATUS never showed stop_pending while running");
    ring_expect_write(RING_FLAGS, 16'h0001 << FLAG_LOAD_ENABLE_REFUSED);
    check_cycle_counters(3);

    note("ring: forwarding mixed with own requests");
    fork
        ring_foreign_traffic(40, 3);
        repeat (4) begin
            ring_expect_read(RING_ID, CHIP_ID);
            ring_expect_write(RING_CONTROL, 16'h0001);
            ring_expect_read(RING_CONTROL, 16'h0001, 16'h0003);
            ring_expect_write(RING_CONTROL, 16'h0000);
        end
    join
    ring_drain();

    note("ring: back-to-back forwarding, no output stalls");
    ring_gap_percent   = 0;
    ring_ready_percent = 100;
    fork
        ring_foreign_traffic(24, 0);
        repeat (3) ring_expect_read(RING_CONFIG, CHIP_CONFIG, 16'h0FFF);
    join
    ring_drain();

    note("ring: forwarding against a slow ring_out");
    ring_gap_percent   = 10;
    ring_ready_percent = 25;
    fork
        ring_foreign_traffic(16, 1);
        repeat (3) ring_expect_read(RING_ID, CHIP_ID);
    join
    ring_drain();
    ring_ready_percent = 85;
    note($sformatf("ring: %0d packets forwarded, %0d own responses", ring_packets_forwarded,
                   ring_own_responses));
    ring_collisions();
endtask

// CYCLES across the carry out of bit 15 (Ring registers, Snapshot rules): a read of 0x08 takes
// the snapshot of bits 63:16, which holds, while the count runs on, until the next read of 0x08;
// a write to 0x08 takes none. One run of a small program passes 65,536 execution cycles, with a
// snapshot taken some 1,500 cycles before the carry and its upper words read some 1,000 after.
task automatic test_counter_carry();
    logic [15:0]     value;
    longint unsigned count_before;
    longint unsigned carry_cycle;
    longint unsigned waited;
    logic [15:0]     status;
    int              clocks;

    note("counters: CYCLES snapshot across the carry out of bit 15");
    check_registers();
    count_before = 64'(model.cycles);
    if (count_before + 2000 >= 64'd65536)
        fail($sformatf("counters: %0d execution cycles before the carry run, too close to 65,536",
                       count_before));
    clocks = int'((64'd65536 + 64'd2560 - count_before + 64'd255) / 64'd256);
    load_program(small_program(8));
    fork
        run_clocks(clocks);
        begin
            wait_status(STATUS_RUNNING, 1'b1, 200, status, waited);
            // The count reaches 65,536 about that many cycles after the start pulse
            carry_cycle = start_cycle + (64'd65536 - count_before);
            wait_until_cycle(carry_cycle - 1500);
            ring_read_value(RING_CYCLES, value);
            if (value < 16'hE000)
                fail($sformatf("counters: CYCLES low word %04h before the carry, expected 0xE000 or more",
                               value));
            wait_until_cycle(carry_cycle + 1000);
            ring_expect_write(RING_CYCLES, 16'hFFFF);
            for (int i = 1; i < 4; i++)
                ring_expect_read(RING_CYCLES + 8'(i), 16'h0000);
            ring_read_value(RING_CYCLES, value);
            if (value >= 16'h2000)
                fail($sformatf("counters: CYCLES low word %04h after the carry, expected below 0x2000",
                               value));
            ring_expect_read(RING_CYCLES + 8'd1, 16'h0001);
            ring_expect_read(RING_CYCLES + 8'd2, 16'h0000);
            ring_expect_read(RING_CYCLES + 8'd3, 16'h0000);
        end
    join
    if (model.cycles < 65536)
        fail($sformatf("counters: the model counts %0d execution cycles, expected 65,536 or more",
                       model.cycles));
    // The snapshot of the last read during the run still holds after it
    for (int i = 1; i < 4; i++)
        ring_expect_read(RING_CYCLES + 8'(i), i == 1 ? 16'h0001 : 16'h0000);
    check_registers();
endtask

// Steps 254 and 255 run and their rows go to the link. The first start after a core reset
// loads both rows from send registers that the reset cleared, so those two words are sent
// unflagged; later ones carry the flag of the executed step.
function automatic epc_program reset_core_program();
    epc_program image;
    image = small_program(8, STEPS - 2);
    image.route(STEPS - 2, DEST_LINK, 3);
    image.route(STEPS - 1, DEST_LINK, 5);
    return image;
endfunction

function automatic void check_last_rows(input longint clock, input bit flag);
    check_intent(clock, STEPS - 2, flag);
    check_intent(clock, STEPS - 1, flag);
endfunction

task automatic test_reset_core();
    logic [15:0] value;
    bit          error;
    bit          lost;
    bit          accepted;
    bit          stop;
    int          taken;
    int          refusals;
    int          tries;
    int          length;
    int          kind;
    string       kind_name;
    string       answer;
    logic [7:0]  address;
    logic [15:0] data;
    int unsigned handed;
    longint unsigned release_cycle;
    longint unsigned accept_cycle;
    longint unsigned response_cycle;

    note("reset_core: load and run a program, rows 254 and 255 unflagged after power-on");
    load_program(reset_core_program());
    run_clocks(2);
    check_last_rows(-1, 1'b0);
    check_last_rows(0, 1'b1);

    // Leave state behind that the reset must clear: load_enable, a flag and a loader command
    note("reset_core: core reset in the middle of link and ring traffic");
    ring_expect_write(RING_CONTROL, 16'h0001);
    ring_expect_write(RING_CONTROL, 16'h0003);
    stop  = 1'b0;
    taken = 0;
    fork
        link_traffic(stop, taken);
        ring_foreign_traffic(50, 5);
        begin
            wait_clk(60 + $urandom_range(20));
            core_reset_assert();

            // Requests to a core held in reset are refused at once
            ring_wait_cycles(4);
            ring_expect_read(RING_ID, 16'h0000, 16'hFFFF, 1'b1);
            ring_expect_write(RING_CONTROL, 16'h0001, 1'b1);
            ring_expect_read(RING_STATUS, 16'h0000, 16'hFFFF, 1'b1);
            wait_clk(10);
            stop = 1'b1;
        end
    join
    ring_drain();

    // Offer both ports while the reset is still on, so each access lands in the first cycle
    note("reset_core: link and ring access in the first cycle after the reset");
    fork
        begin
            link_try_send(32'hA5A5_0001, 40, accepted);
            accept_cycle = cycle;
        end
        begin
            wait_clk(3);
            core_reset_release();
            release_cycle = cycle;
        end
        begin
            wait (rst_n === 1'b1);
            tries = 0;
            do begin
                ring_request(1'b0, RING_ID, 16'h0000, value, error, lost);
                tries++;
            end while (error && tries < 6);
            if (error || value !== CHIP_ID)
                fail($sformatf("ID read %0d times after the reset: error=%b data 0x%04h",
                               tries, error, value));
            else
                note($sformatf("reset_core: ID answered on read %0d after the reset", tries));
        end
    join
    if (!accepted)
        fail("link word offered at the end of the reset was never taken");
    else if (accept_cycle - release_cycle > 8)
        fail($sformatf("link word taken %0d cycles after the reset ended",
                       accept_cycle - release_cycle));
    else
        note($sformatf("reset_core: link word taken %0d cycles after the reset ended",
                       accept_cycle - release_cycle));
    ring_expect_read(RING_DISCARD, 16'd1);
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
    ring_expect_read(RING_FLAGS, 16'h0000, FLAGS_MASK);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h003F);
    check_cycle_counters(0);
    ring_expect_write(RING_DISCARD, 16'h0000);
    model.discard = '0;

    note("reset_core: the program loaded before the reset still runs, rows 254 and 255 unflagged");
    run_clocks(2);
    check_last_rows(-1, 1'b0);
    check_last_rows(0, 1'b1);
    check_cycle_counters(2);
    check_registers();

    // The run is cut short, so its end is not checked and the stores hold whatever the
    // reset left; the program reads only what it wrote itself.
    note("reset_core: core reset while the program runs");
    run_abandon_on_reset = 1'b1;
    fork
        run_clocks(4);
        begin
            wait_clk(700 + $urandom_range(200));
            core_reset_assert();
            model.forget_stores();
            wait_clk(12);
            core_reset_release();
        end
    join
    run_abandon_on_reset = 1'b0;
    if (!run_abandoned)
        fail("run was not cut by the core reset");
    wait_clk(8);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h003F);
    check_cycle_counters(0);
    run_clocks(2);
    check_last_rows(-1, 1'b0);
    check_cycle_counters(2);
    check_registers();

    // A core reset that meets a ring request. Every write leaves a trace if it runs after the
    // reset: bist_start starts the BIST (and a second run would be refused with its flag),
    // load_enable stays set, and a DISCARD clear loses the words counted since the reset.
    //
    // Edge c0 is the first core edge after the ring edge at which the node takes the data flit,
    // and rst_n is low from half a cycle after edge c0 + trial for length cycles. At the nominal
    // clocks the RTL gives these bounds:
    //   - the bridge raises its request at the second ring edge after the data flit (8 ns later),
    //     the first synchronizer flop takes it at c0 + 8 or c0 + 9, so the core side first sees
    //     it at c0 + 10 or c0 + 11;
    //   - the register file executes it one edge later, and the acknowledge rises one more edge
    //     later, at c0 + 12 or c0 + 13;
    //   - the reset stage adds one edge, so the core side is held in reset at edges c0 + trial + 2
    //     to c0 + trial + length + 3 and runs again from c0 + trial + length + 4.
    // Hence trial + length <= 5: the reset has ended before the request arrives, so it must be
    // executed once and answered ok. trial <= 10 with trial + length >= 7: the reset cuts the
    // request while it is outstanding in the core, so the answer must be an error. trial >= 11:
    // the core has executed the request before the reset, which clears its effect, so either
    // answer is right and nothing may run after the reset.
    note("reset_core: core reset while a ring request is outstanding");
    refusals = 0;
    for (int trial = 0; trial < 18; trial++) begin
        logic [15:0] control;
        logic [15:0] status;
        logic [15:0] flags;
        logic [15:0] discard;
        int          executed_after;
        int          expected_after;
        bit          executed_before;
        string       window;

        kind   = trial % 3;
        length = (trial % 4 == 0) ? 1 : (trial % 4 == 1) ? 4 : (trial % 4 == 2) ? 9 : 24;
        case (kind)
            0:       begin address = RING_CONTROL; data = 16'h0002; kind_name = "bist_start";    end
            1:       begin address = RING_CONTROL; data = 16'h0001; kind_name = "load_enable";   end
            default: begin address = RING_DISCARD; data = 16'h0000; kind_name = "DISCARD clear"; end
        endcase
        if (trial + length <= 5)
            window = "after the reset";
        else if (trial <= 10 && trial + length >= 7)
            window = "cut in the core";
        else if (trial >= 11)
            window = "executed before the reset";
        else
            window = "order free";
        executed_before = (trial >= 11);

        handed = ring_own_handed;
        stop   = 1'b0;
        taken  = 0;
        fork
            ring_request(1'b1, address, data, value, error, lost);
            begin
                while (ring_own_handed == handed)
                    @(posedge clk);
                wait_clk(trial);
                core_reset_assert();
                fork
                    begin
                        wait_clk(length);
                        core_reset_release();
                    end
                    if (kind == 2) begin
                        // Offer a word through the reset, so that one is counted from the first
                        // cycle after it and a late DISCARD clear always loses a word
                        link_try_send(32'($urandom), length + 16, accepted);
                        taken += int'(accepted);
                        fork
                            link_traffic(stop, taken);
                            begin
                                wait_clk(40);
                                stop = 1'b1;
                            end
                        join
                    end
                join
            end
        join
        refusals += error;
        answer = error ? "error response" : "ok response";
        note($sformatf("reset_core: acknowledged trial %0d, %s, %0d-cycle reset from c0 + %0d (%s), %s",
                       trial, kind_name, length, trial, window, answer));

        // Count the executions that the reset left visible
        ring_wait_cycles(10);
        case (kind)
            0: begin
                ring_read_value(RING_STATUS, status);
                ring_read_value(RING_FLAGS, flags);
                executed_after = int'(status[STATUS_BIST_BUSY] | status[STATUS_BIST_DONE])
                                 + int'(flags[FLAG_BIST_REFUSED]);
            end
            1: begin
                ring_read_value(RING_CONTROL, control);
                executed_after = int'(control[0]);
            end
            default: begin
                ring_read_value(RING_DISCARD, discard);
                executed_after = int'(discard != 16'(taken));
            end
        endcase
        expected_after = (!error && !executed_before) ? 1 : 0;

        if (lost)
            fail($sformatf("trial %0d, request got no response", trial));
        else if (window == "after the reset" && error)
            fail($sformatf("trial %0d, error response to a request that reached the core after the reset",
                           trial));
        else if (window == "cut in the core" && !error)
            fail($sformatf("trial %0d, ok response to a request cut in the core by the reset, expected an error",
                           trial));
        if (!lost && executed_after != expected_after)
            fail($sformatf("trial %0d, %s with %0d executions after the reset, expected %0d",
                           trial, answer, executed_after, expected_after));
    end
    note($sformatf("reset_core: %0d of 18 cut requests answered with an error", refusals));

    // A reset that lasts longer than seven ring cycles makes the ring side abandon the
    // request, so the error comes back while the core is still held
    note("reset_core: long core reset while a ring request is outstanding");
    handed = ring_own_handed;
    release_cycle = 0;
    response_cycle = 0;
    fork
        begin
            ring_request(1'b1, RING_CONTROL, 16'h0001, value, error, lost);
            response_cycle = cycle;
        end
        begin
            while (ring_own_handed == handed)
                @(posedge clk);
            wait_clk(2);
            core_reset_assert();
            wait_clk(120);
            core_reset_release();
            release_cycle = cycle;
        end
    join
    if (lost || !error)
        fail($sformatf("request cut by a long core reset: lost=%b error=%b, expected an error", lost, error));
    else if (response_cycle >= release_cycle)
        fail($sformatf("request cut by a long core reset answered %0d cycles after the reset ended",
                       response_cycle - release_cycle));
    else
        note($sformatf("reset_core: error response %0d cycles before the long reset ended",
                       release_cycle - response_cycle));

    // The next request is raised at once and must get its own answer
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
    ring_expect_read(RING_ID, CHIP_ID);
    ring_drain();

    // In test mode both synchronized resets stay released, so the ports keep their state while
    // rst_n and ring_rst_n are low. The clock muxes switch while both clocks are low, so that
    // neither muxed clock gets an edge.
    note("reset_core: both resets held off in test mode");
    wait_clocks_low();
    test_mode = 1'b1;
    #(core_period_ns);
    if (link_in_ready !== 1'b1 || ring_in_ready !== 1'b1)
        fail($sformatf("test mode, before the resets: link_in_ready=%b ring_in_ready=%b, expected 1 1",
                       link_in_ready, ring_in_ready));
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * ring_period_ns);
    if (link_in_ready !== 1'b1 || ring_in_ready !== 1'b1)
        fail($sformatf("test mode, resets asserted: link_in_ready=%b ring_in_ready=%b, expected 1 1",
                       link_in_ready, ring_in_ready));
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(core_period_ns);
    wait_clocks_low();
    test_mode = 1'b0;

    // The port resets cleared both synchronizers, so both domains leave a reset now
    model.core_reset();
    ring_wait_cycles(10);
    check_reset_values();

    reset_core_acknowledged();
endtask

task automatic wait_clocks_low();
    do
        @(negedge clk);
    while (ring_clk !== 1'b0);
endtask

// Core resets that begin after the core has executed a request and raised its acknowledge

// The reset starts 2.75 to 4.2 ring cycles (11.0 to 16.8 ns) after the ring edge that takes the
// data flit, which is 0.5 to 1.5 ring cycles after the acknowledge
localparam real         ACKNOWLEDGED_FIRST = 2.75;
localparam real         ACKNOWLEDGED_LAST  = 4.2;
localparam logic [15:0] ACKNOWLEDGED_DATA  = 16'h0001;

// Ring cycles from the data flit to the header of an undisturbed response, by phase class and
// request kind
int acknowledged_latency[int];

int acknowledged_through = 0;
int acknowledged_honest  = 0;
int acknowledged_late_ok = 0;

function automatic int acknowledged_key(input bit write, input int edge_class);
    return 2 * edge_class + int'(write);
endfunction

// Measure an undisturbed request whose data flit falls into the wanted class
task automatic acknowledged_measure(input bit write, input int target, input int classes,
                                    input int wanted);
    logic [15:0] value;
    bit          error;
    bit          lost;
    int          aim;
    int          found;
    int          latency;
    string       request;

    request = write ? "write of CONTROL" : "read of ID";
    aim     = target;
    for (int tries = 0; tries < 4; tries++) begin
        if (acknowledged_latency.exists(acknowledged_key(write, wanted)))
            break;
        ring_align_class(aim, classes);
        ring_request(write, write ? RING_CONTROL : RING_ID, ACKNOWLEDGED_DATA, value, error, lost);
        found   = ring_edge_class(ring_own_handed_time, classes);
        latency = ring_cycles_between(ring_own_handed_time, ring_own_response_time);
        if (lost || error || (!write && value !== CHIP_ID))
            fail($sformatf("undisturbed %s gave error=%b lost=%b data 0x%04h", request, error, lost,
                           value));
        else if (acknowledged_latency.exists(acknowledged_key(write, found))
                 && acknowledged_latency[acknowledged_key(write, found)] != latency)
            fail($sformatf("undisturbed response in phase class %0d after %0d ring cycles, earlier after %0d",
                           found, latency, acknowledged_latency[acknowledged_key(write, found)]));
        else
            acknowledged_latency[acknowledged_key(write, found)] = latency;

        // Clear load_enable again
        if (write)
            ring_expect_write(RING_CONTROL, 16'h0000);
        aim = (aim + wanted - found + classes) % classes;
    end
    if (!acknowledged_latency.exists(acknowledged_key(write, wanted)))
        fail($sformatf("no undisturbed response measured in phase class %0d", wanted));
endtask

task automatic acknowledged_trial(input int trial, input bit write, input int length,
                                  input real start_ns, input int target, input int classes);
    logic [15:0] value;
    bit          error;
    bit          lost;
    int unsigned handed;
    realtime     flit_time;
    realtime     reset_time;
    realtime     response_time;
    int          edge_class;
    int          latency;
    int          undisturbed;
    string       request;
    string       outcome;

    request = write ? "write of 0x0001 to CONTROL" : "read of ID";

    // Start the reset at the falling core edge nearest to the chosen time
    ring_align_class(target, classes);
    handed = ring_own_handed;
    fork
        ring_request(write, write ? RING_CONTROL : RING_ID, ACKNOWLEDGED_DATA, value, error, lost);
        begin
            wait (ring_own_handed != handed);
            flit_time = ring_own_handed_time;
            do
                @(negedge clk);
            while ($realtime < flit_time + start_ns - core_period_ns / 2.0);
            rst_n = 1'b0;
            model.core_reset();
            reset_time = $realtime;
            repeat (length)
                @(negedge clk);
            rst_n = 1'b1;
        end
    join
    response_time = ring_own_response_time;

    // Leave the ring quiet, so that a second response shows as an unexpected packet, and let the
    // ring side see the end of the reset
    ring_wait_cycles(12);
    if (lost) begin
        fail($sformatf("acknowledged trial %0d, %s got no response", trial, request));
        return;
    end

    edge_class = ring_edge_class(flit_time, classes);
    latency    = ring_cycles_between(flit_time, response_time);
    if (!acknowledged_latency.exists(acknowledged_key(write, edge_class)))
        acknowledged_measure(write, target, classes, edge_class);
    undisturbed = acknowledged_latency.exists(acknowledged_key(write, edge_class))
                  ? acknowledged_latency[acknowledged_key(write, edge_class)] : -1;

    // A header that leaves no later than that of an undisturbed request at the same phase was
    // sent on the acknowledge raised before the reset. A later one belongs to the error
    // acknowledge raised after the reset, and its error is right, because the first acknowledge
    // never reached the ring side.
    if (undisturbed < 0) begin
        outcome = "not judged";
    end else if (latency <= undisturbed) begin
        acknowledged_through++;
        outcome = error ? "error through the earlier acknowledge" : "ok through the earlier acknowledge";
        if (error)
            fail($sformatf("acknowledged trial %0d, %s answered with an error through the acknowledge raised before a %0d-cycle reset (reset %0.2f ns after the data flit, header after %0d ring cycles as undisturbed)",
                           trial, request, length, reset_time - flit_time, latency));
        else if (!write && value !== CHIP_ID)
            fail($sformatf("acknowledged trial %0d, read of ID answered 0x%04h through the acknowledge raised before a %0d-cycle reset, expected 0x%04h",
                           trial, value, length, CHIP_ID));
    end else if (error) begin
        acknowledged_honest++;
        outcome = "error, the acknowledge did not reach the ring side";
    end else begin
        acknowledged_late_ok++;
        outcome = "ok after the undisturbed time";
        if (!write && value !== CHIP_ID)
            fail($sformatf("acknowledged trial %0d, read of ID answered 0x%04h after a %0d-cycle reset, expected 0x%04h",
                           trial, value, length, CHIP_ID));
    end
    note($sformatf("reset_core: acknowledged trial %0d, %s, %0d-cycle reset %0.2f ns after the data flit, header after %0d ring cycles (undisturbed %0d) and %0.2f ns after the reset start, %s",
                   trial, request, length, reset_time - flit_time, latency, undisturbed,
                   response_time - reset_time, outcome));

    // The reset clears the write, and it never runs again
    if (write)
        ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
endtask

task automatic reset_core_acknowledged();
    int    classes;
    int    trials;
    int    length;
    int    fastest;
    int    slowest;
    real   first_ns;
    real   last_ns;
    real   start_ns;
    string resets;

    classes = ring_phase_classes();
    if (classes > 100) begin
        fail($sformatf("the clocks repeat their phase only every %0d ring cycles, too many to sweep",
                       classes));
        return;
    end

    // Aim half a core cycle inside the window, because the reset starts at the falling core
    // edge nearest to the time aimed at
    first_ns = ACKNOWLEDGED_FIRST * ring_period_ns + core_period_ns / 2.0;
    last_ns  = ACKNOWLEDGED_LAST * ring_period_ns - core_period_ns / 2.0;

    // Every request takes the same ring cycles from an aligned edge
    ring_gap_percent   = 0;
    ring_ready_percent = 100;
    ring_wait_cycles(4);

    for (int sweep = 0; sweep < 2; sweep++) begin
        trials = (sweep == 0) ? 24 : 64;
        resets = (sweep == 0) ? "100-cycle" : "4- to 6-cycle";
        note($sformatf("reset_core: %s core resets after the core acknowledged a write or a read",
                       resets));
        acknowledged_through = 0;
        acknowledged_honest  = 0;
        acknowledged_late_ok = 0;
        for (int trial = 0; trial < trials; trial++) begin
            length   = (sweep == 0) ? 100 : 4 + trial % 3;
            start_ns = first_ns + (last_ns - first_ns) * trial / (trials - 1);
            acknowledged_trial(trial, trial % 2 == 0, length, start_ns, trial % classes, classes);
        end
        note($sformatf("reset_core: %s resets, %0d of %0d requests answered through the acknowledge raised before the reset, %0d errors because it did not reach the ring side, %0d ok later",
                       resets, acknowledged_through, trials, acknowledged_honest,
                       acknowledged_late_ok));
    end

    fastest = 1000;
    slowest = 0;
    foreach (acknowledged_latency[key]) begin
        fastest = (acknowledged_latency[key] < fastest) ? acknowledged_latency[key] : fastest;
        slowest = (acknowledged_latency[key] > slowest) ? acknowledged_latency[key] : slowest;
    end
    note($sformatf("reset_core: undisturbed response headers %0d to %0d ring cycles after the data flit, %0d phase classes and kinds measured of %0d",
                   fastest, slowest, acknowledged_latency.num(), 2 * classes));

    ring_gap_percent   = 10;
    ring_ready_percent = 85;
    ring_drain();
    check_reset_values();
endtask

task automatic test_reset_ring();
    logic [15:0] value;
    logic [15:0] control;
    bit          error;
    bit          lost;
    int unsigned handed;
    int          dropped;

    note("reset_ring: load a program and keep it running");
    load_program(small_program(8));
    dropped = 0;
    fork
        run_clocks(16);
        begin
            ring_wait_cycles(30);
            ring_expect_read(RING_STATUS, 16'h0001 << STATUS_RUNNING, 16'h0001 << STATUS_RUNNING);

            note("reset_ring: ring reset in the middle of forwarding and requests");
            fork
                ring_foreign_traffic(40, 2);
                repeat (3) ring_expect_read(RING_ID, CHIP_ID);
                begin
                    ring_wait_cycles(25 + $urandom_range(10));
                    ring_reset_assert();
                    ring_wait_cycles(6);
                    ring_reset_release();
                    ring_expect_read(RING_STATUS, 16'h0001 << STATUS_RUNNING,
                                     16'h0001 << STATUS_RUNNING);
                    ring_expect_read(RING_ID, CHIP_ID);
                end
            join
            ring_drain();

            // The core finishes a request cut by the ring reset, and its late
            // acknowledge must not answer the next request
            note("reset_ring: ring reset while a request is with the core");
            for (int trial = 0; trial < 10; trial++) begin
                handed = ring_own_handed;
                fork
                    ring_request(trial[0], RING_ID, 16'h5A5A, value, error, lost);
                    begin
                        while (ring_own_handed == handed)
                            @(posedge ring_clk);
                        ring_wait_cycles(trial * 4 / 3);
                        ring_reset_assert();
                        ring_wait_cycles(1 + trial % 3);
                        ring_reset_release();
                    end
                join
                dropped += lost;
                ring_expect_read(RING_ID, CHIP_ID);
            end
            ring_expect_read(RING_STATUS, 16'h0001 << STATUS_RUNNING, 16'h0001 << STATUS_RUNNING);
        end
    join
    note($sformatf("reset_ring: %0d of 10 cut requests lost their response", dropped));
    check_cycle_counters(16);
    check_registers();

    // A write cut by a ring reset may take effect or not, but an answered one must have
    note("reset_ring: cut writes while stopped");
    for (int trial = 0; trial < 8; trial++) begin
        handed = ring_own_handed;
        fork
            ring_request(1'b1, RING_CONTROL, 16'h0001, value, error, lost);
            begin
                while (ring_own_handed == handed)
                    @(posedge ring_clk);
                ring_wait_cycles(trial);
                ring_reset_assert();
                ring_wait_cycles(2);
                ring_reset_release();
            end
        join
        ring_read_value(RING_CONTROL, control);
        if (!lost && control[0] !== 1'b1)
            fail($sformatf("trial %0d, write answered but load_enable is 0", trial));
        ring_expect_write(RING_CONTROL, 16'h0000);
    end
    ring_expect_read(RING_FLAGS, 16'h0000, FLAGS_MASK);
    run_clocks(2);
    check_registers();
endtask

// Find the model instance of one macro by the bank and SRAM numbers in its path
function automatic int path_number(input string path, input string label);
    int position;
    int number;
    position = -1;
    for (int i = path.len() - label.len(); i >= 0; i--)
        if (path.substr(i, i + label.len() - 1) == label) begin
            position = i + label.len();
            break;
        end
    if (position < 0)
        return -1;
    while (position < path.len() && (path[position] < "0" || path[position] > "9")
           && position < path.len())
        if (path[position] == "_" || path[position] == "[" || path[position] == "\\"
            || path[position] == "/" || path[position] == ".")
            position++;
        else
            return -1;
    number = -1;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
        number   = (number < 0 ? 0 : number * 10) + (path[position] - "0");
        position++;
    end
    return number;
endfunction

task automatic macro_paths(output string paths[MACRO_COUNT]);
    int tile;
    int macro;
    foreach (paths[i])
        paths[i] = "";
    if (epc_sram_fault_pkg::instance_paths.size() != MACRO_COUNT)
        fail($sformatf("%0d SRAM models in the design, expected %0d",
                       epc_sram_fault_pkg::instance_paths.size(), MACRO_COUNT));
    foreach (epc_sram_fault_pkg::instance_paths[i]) begin
        tile  = path_number(epc_sram_fault_pkg::instance_paths[i], "bank");
        macro = path_number(epc_sram_fault_pkg::instance_paths[i], "sram");
        if (tile < 0 || tile >= TILES || macro < 0 || macro >= MACROS || paths[tile * MACROS + macro] != "")
            fail($sformatf("cannot place SRAM model %s", epc_sram_fault_pkg::instance_paths[i]));
        else
            paths[tile * MACROS + macro] = epc_sram_fault_pkg::instance_paths[i];
    end
endtask

// Start the BIST, wait for it and return the fail bits
task automatic run_bist(output logic [95:0] failed, output bit pass);
    logic [15:0]     status;
    longint unsigned waited;
    longint unsigned start;

    start = cycle;
    ring_expect_write(RING_CONTROL, 16'h0002);
    ring_read_value(RING_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0
        || status[STATUS_BIST_PASS] !== 1'b0)
        fail($sformatf("STATUS 0x%04h after the start, expected busy and not done", status));
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);

    wait_status(STATUS_BIST_DONE, 1'b1, BIST_LIMIT_CYCLES, status, waited);
    if (status[STATUS_BIST_BUSY] !== 1'b0)
        fail($sformatf("STATUS 0x%04h, busy and done together", status));
    pass = status[STATUS_BIST_PASS];
    read_wide(RING_BIST_FAIL, 6, failed);
    note($sformatf("bist: done about %0d cycles after the start request, pass %b, %0d macros failed",
                   cycle - start, pass, $countones(failed)));
    if (pass !== (failed == '0))
        fail($sformatf("bist_pass %b with %0d fail bits set", pass, $countones(failed)));
endtask

task automatic test_bist();
    string           paths[MACRO_COUNT];
    logic [95:0]     failed;
    logic [15:0]     status;
    longint unsigned waited;
    bit              pass;
    bit              accepted;

    note("bist: idle after reset");
    macro_paths(paths);
    ring_expect_read(RING_STATUS, 16'h0000, STATUS_BIST_MASK);

    note("bist: refused while loading");
    ring_expect_write(RING_CONTROL, 16'h0001);
    ring_expect_write(RING_CONTROL, 16'h0003);
    ring_expect_read(RING_STATUS, 16'h0000, STATUS_BIST_MASK);
    ring_expect_read(RING_FLAGS, 16'h0001 << FLAG_BIST_REFUSED, FLAGS_MASK);
    ring_expect_write(RING_CONTROL, 16'h0000);
    ring_expect_write(RING_FLAGS, FLAGS_MASK);

    // A write of bist_start alone clears load_enable and so abandons the command, but the
    // command was still incomplete when the write arrived, so the BIST is refused
    note("bist: refused with a load command incomplete");
    ring_expect_write(RING_CONTROL, 16'h0001);
    link_try_send(32'h1400_0000, 20, accepted);
    if (!accepted)
        fail("loader did not take a header word");
    ring_expect_read(RING_STATUS, 16'h0001 << STATUS_INCOMPLETE, 16'h0001 << STATUS_INCOMPLETE);
    ring_expect_write(RING_CONTROL, 16'h0002);
    ring_expect_read(RING_STATUS, 16'h0000, STATUS_BIST_MASK | 16'h0001 << STATUS_INCOMPLETE);
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
    ring_expect_read(RING_FLAGS, 16'h0001 << FLAG_BIST_REFUSED, FLAGS_MASK);
    ring_expect_write(RING_FLAGS, FLAGS_MASK);

    note("bist: run over every macro");
    fork
        run_bist(failed, pass);
        begin
            // Loading and starting are refused while the BIST is busy
            wait_status(STATUS_BIST_BUSY, 1'b1, 2000, status, waited);
            ring_expect_write(RING_CONTROL, 16'h0001);
            ring_expect_read(RING_CONTROL, 16'h0000, 16'h0003);
            ctl_start_pulse();
            wait_clk(4);
            ring_expect_read(RING_STATUS, 16'h0001 << STATUS_BIST_BUSY, 16'h0001 | STATUS_BIST_MASK);
            ring_expect_read(RING_FLAGS, 16'h0021, FLAGS_MASK);
            link_try_send(32'h1400_0000, 20, accepted);
            ring_expect_read(RING_STATUS, 16'h0000, 16'h0001 << STATUS_INCOMPLETE);
        end
    join
    if (!pass || failed !== '0)
        fail($sformatf("expected every macro to pass, fail bits %024h", failed));
    ring_expect_read(RING_STATUS, 16'h0018, 16'h003F);
    ring_expect_write(RING_FLAGS, 16'h0021);
    ring_expect_write(RING_DISCARD, 16'h0000);

    // The BIST left its own pattern in every row
    note("bist: the program is loaded again and runs; BIST refused while it runs");
    load_program(small_program(8));
    fork
        run_clocks(2);
        begin
            wait_status(STATUS_RUNNING, 1'b1, 200, status, waited);
            ring_expect_write(RING_CONTROL, 16'h0002);
            ring_expect_read(RING_STATUS, 16'h0019, 16'h003F & ~(16'h0001 << STATUS_STOP_PENDING));
            ring_expect_read(RING_FLAGS, 16'h0001 << FLAG_BIST_REFUSED, FLAGS_MASK);
            ring_expect_write(RING_FLAGS, 16'h0001 << FLAG_BIST_REFUSED);
        end
    join
    ring_expect_read(RING_STATUS, 16'h0018, 16'h003F);
    check_registers();
endtask

task automatic test_bist_stuck();
    string       paths[MACRO_COUNT];
    logic [95:0] failed;
    logic [95:0] expected;
    bit          pass;
    int          macro;

    note("bist_stuck: one stuck cell in one macro");
    macro_paths(paths);
    macro = $urandom_range(MACRO_COUNT - 1);
    epc_sram_fault_pkg::fault_instance = paths[macro];
    epc_sram_fault_pkg::fault_bit      = $urandom_range(127);
    epc_sram_fault_pkg::fault_word     = $urandom_range(255);
    epc_sram_fault_pkg::fault_value    = 1'($urandom);
    epc_sram_fault_pkg::fault_enable   = 1'b1;
    note($sformatf("bist_stuck: macro %0d (tile %0d, SRAM %0d), word %0d bit %0d stuck at %0d, %s",
                   macro, macro / MACROS, macro % MACROS, epc_sram_fault_pkg::fault_word,
                   epc_sram_fault_pkg::fault_bit, epc_sram_fault_pkg::fault_value, paths[macro]));
    run_bist(failed, pass);
    expected        = '0;
    expected[macro] = 1'b1;
    if (pass !== 1'b0 || failed !== expected)
        fail($sformatf("pass %b, fail bits %024h, expected %024h", pass, failed, expected));

    note("bist_stuck: fault removed, the next BIST passes and clears the fail bits");
    epc_sram_fault_pkg::clear_fault();
    run_bist(failed, pass);
    if (pass !== 1'b1 || failed !== '0)
        fail($sformatf("pass %b, fail bits %024h after the fault was removed", pass, failed));
endtask

// Ring writes that meet a core update of the same register at one edge

localparam int COLLIDE_FLAGS      = 0;
localparam int COLLIDE_DISCARD    = 1;
localparam int COLLIDE_GUARD_MISS = 2;

function automatic logic [7:0] collide_address(input int kind);
    case (kind)
        COLLIDE_FLAGS:   return RING_FLAGS;
        COLLIDE_DISCARD: return RING_DISCARD;
        default:         return RING_GUARD_MISS;
    endcase
endfunction

// What one core update adds to the register
function automatic logic [15:0] collide_step(input int kind);
    case (kind)
        COLLIDE_FLAGS:   return 16'h0001 << FLAG_START_REFUSED;
        COLLIDE_DISCARD: return 16'd1;
        default:         return 16'(TILES);
    endcase
endfunction

function automatic logic [15:0] collide_value(input int kind, input logic [15:0] value);
    return kind == COLLIDE_FLAGS ? value & (16'h0001 << FLAG_START_REFUSED) : value;
endfunction

// Make the core update the register once: a refused start, a link word discarded while
// stopped, or a run of one emulated clock that passes one guard step of every tile unexecuted
task automatic collide_event(input int kind);
    bit accepted;
    case (kind)
        COLLIDE_FLAGS: begin
            ctl_start_pulse();
            model.start_refused = 1'b1;
        end
        COLLIDE_DISCARD: begin
            link_try_send(32'($urandom), 4, accepted);
            if (!accepted)
                fail("link word not taken while stopped");
            model.discard_word();
        end
        default:
            run_clocks(1);
    endcase
endtask

// Clear the register, then let the core update it the given number of times
task automatic collide_prepare(input int kind, input int updates);
    reg_write(collide_address(kind), kind == COLLIDE_FLAGS ? 16'h0001 << FLAG_START_REFUSED : 16'h0000);
    repeat (updates)
        collide_event(kind);
    wait_clk(4);
endtask

// Read or clear the register from an aligned ring edge, with the core update started the given
// number of core edges after that edge; a clear returns the value read back after it
task automatic collide_trial(input int kind, input bit write, input int offset,
                             output logic [15:0] value);
    bit error;
    bit lost;
    ring_align();
    fork
        ring_request(write, collide_address(kind),
                     kind == COLLIDE_FLAGS ? 16'h0001 << FLAG_START_REFUSED : 16'h0000,
                     value, error, lost);
        begin
            wait_clk(offset);
            collide_event(kind);
        end
    join
    if (error || lost)
        fail($sformatf("request to 0x%02h gave error=%b lost=%b", collide_address(kind),
                       error, lost));
    wait_clk(4);
    if (write)
        ring_read_value(collide_address(kind), value);
    value = collide_value(kind, value);
endtask

// Find the first offset whose update a read no longer sees: that update lands at the edge
// at which the request executes
task automatic collide_search(input int kind, output int edge_offset);
    logic [15:0] value;
    int          low;
    int          high;
    int          middle;

    // The checks at the edge found and on either side of it fail if the search went wrong
    low  = 0;
    high = 32;
    while (high - low > 1) begin
        middle = (low + high) / 2;
        collide_prepare(kind, 0);
        collide_trial(kind, 1'b0, middle, value);
        if (value != 16'h0000)
            low = middle;
        else
            high = middle;
    end
    edge_offset = high;
    note($sformatf("ring: an update started %0d core edges after the aligned ring edge lands with the request to 0x%02h",
                   edge_offset, collide_address(kind)));
endtask

// Clear the register with the core update one edge before, at and one edge after the clear.
// A flag set at the edge of the clear stays set; a count at the edge of a clear is lost.
task automatic collide_check(input int kind, input int edge_offset);
    logic [15:0] value;
    logic [15:0] expected;
    int          updates;
    updates = (kind == COLLIDE_DISCARD) ? 3 : 0;
    for (int shift = -1; shift <= 1; shift++) begin
        collide_prepare(kind, updates);
        collide_trial(kind, 1'b1, edge_offset + shift, value);
        if (kind == COLLIDE_FLAGS)
            expected = (shift >= 0) ? collide_step(kind) : 16'h0000;
        else
            expected = (shift > 0) ? collide_step(kind) : 16'h0000;
        if (value !== expected)
            fail($sformatf("0x%02h reads 0x%04h after a clear with the core update %0d edges from it, expected 0x%04h",
                           collide_address(kind), value, shift, expected));
    end
endtask

// Short program whose tail is skipped from step 8, with one block guarded at step 8 in
// every tile
function automatic epc_program collide_program();
    epc_program image;
    image = small_program(8);
    image.set_block_all(0, block(8, 20, 21));
    return image;
endfunction

task automatic ring_collisions();
    int edge_offset;

    // Every request takes the same ring cycles from the aligned edge
    ring_gap_percent = 0;

    note("ring: start_refused set in the cycle of a FLAGS clear");
    set_load_enable(1'b1);
    collide_search(COLLIDE_FLAGS, edge_offset);
    collide_check(COLLIDE_FLAGS, edge_offset);
    set_load_enable(1'b0);
    clear_flags(16'h0001 << FLAG_START_REFUSED);

    note("ring: a discarded link word in the cycle of a DISCARD clear");
    collide_search(COLLIDE_DISCARD, edge_offset);
    collide_check(COLLIDE_DISCARD, edge_offset);
    model.discard = 16'd1;

    note("ring: guard misses of every tile in the cycle of a GUARD_MISS clear");
    load_program(collide_program());
    collide_search(COLLIDE_GUARD_MISS, edge_offset);
    collide_check(COLLIDE_GUARD_MISS, edge_offset);
    model.guard_miss = 16'(TILES);
    check_registers();
    ring_gap_percent = 10;
endtask

// Store tests with a folded pass flag. Every lane of every tile runs the same steps after the
// link bit is received at step 12, and the flag in state address 0 is an AND of matches when
// the bit is 0 and an OR of mismatches when it is 1. Two emulated clocks run, the second with
// every value inverted, so a flag stuck at either value fails one of them.

localparam int FOLD_LINK_SLOT = 8;
localparam int FOLD_RECEIVE   = FOLD_LINK_SLOT + 4;
localparam int FOLD_INVERT    = 96;
localparam int FOLD_FLAG      = 0;

// Result is the value, inverted by the link bit in the given net
function automatic lane_instr_t fold_write(input int invert_net, input bit value, input int target,
                                           input bit to_net, input bit to_state);
    lane_instr_t word;
    word       = '0;
    word.src_a = 7'(invert_net);
    word.truth = value ? 16'h5555 : 16'hAAAA;
    word.wr    = to_net;
    word.st    = to_state;
    word.dst   = 7'(target);
    return word;
endfunction

// Compare two nets with their values under the link bit and fold the outcome into the flag;
// the first check of a program starts the flag
function automatic lane_instr_t fold_check(input int invert_net, input int net_a, input bit value_a,
                                           input int net_b, input bit value_b, input bit first);
    lane_instr_t word;
    bit          invert;
    bit          flag;
    bit          match;
    word       = '0;
    word.src_a = 7'(net_a);
    word.src_b = 7'(net_b);
    word.src_c = 7'(invert_net);
    word.ld    = 1'b1;
    word.src_d = 7'(FOLD_FLAG);
    word.st    = 1'b1;
    word.dst   = 7'(FOLD_FLAG);
    for (int i = 0; i < 16; i++) begin
        invert = i[2];
        flag   = first ? !invert : i[3];
        match  = (i[0] == (value_a ^ invert)) && (i[1] == (value_b ^ invert));
        word.truth[i] = invert ? (flag || !match) : (flag && match);
    end
    return word;
endfunction

// Check the nets two to a step, the last one twice when their number is odd
function automatic void fold_checks(ref lane_instr_t steps[$], input int invert_net, ref int nets[$],
                                    ref bit values[$], ref bit started);
    int last;
    for (int i = 0; i < nets.size(); i += 2) begin
        last = (i + 1 < nets.size()) ? i + 1 : i;
        steps.push_back(fold_check(invert_net, nets[i], values[i], nets[last], values[last], !started));
        started = 1'b1;
    end
    nets.delete();
    values.delete();
endfunction

// First send step, also the slot of tile 0's flags
function automatic int fold_send(input lane_instr_t steps[$]);
    return FOLD_RECEIVE + 1 + steps.size();
endfunction

// The steps after the sends form one block whose guard is the result of the receive step in
// lane 0, which is 0, so their rows are never read and need no load
function automatic epc_program fold_program(input lane_instr_t steps[$]);
    epc_program  image;
    lane_instr_t word;
    int          send;
    image = new();
    send  = fold_send(steps);
    for (int s = 0; s < send + TILES; s++)
        for (int l = 0; l < LANES; l++) begin
            word = '0;
            if (s == FOLD_RECEIVE) begin
                word       = lane_receive(FOLD_INVERT % 32, FOLD_INVERT / 32);
                word.guard = (l == 0);
            end else if (s > FOLD_RECEIVE && s < send) begin
                word = steps[s - FOLD_RECEIVE - 1];
            end else if (s >= send) begin
                word      = lane_state_op(FOLD_FLAG, 0, 16'hFF00);
                word.st   = 1'b0;
                word.xo   = 1'b1;
                word.xsel = 5'(l);
            end
            image.set_lane_all(s, l, word);
        end
    image.set_block_all(ENTRIES - 1, block(FOLD_RECEIVE, send + TILES, STEPS - 1));

    // Every tile takes the link word; tile t shows its flags at slot send + t
    for (int d = 0; d < TILES; d++)
        image.route(FOLD_LINK_SLOT, d, SOURCE_LINK);
    for (int t = 0; t < TILES; t++)
        image.route(send + t, DEST_LINK, t);
    return image;
endfunction

task automatic fold_run(input string name, input lane_instr_t steps[$]);
    longint first_clock;
    bit     invert [2];
    int     send;

    note($sformatf("%s: loading %0d steps", name, fold_send(steps) + TILES));
    load_program(fold_program(steps));
    link_ready_mode = READY_ALWAYS;
    link_gap_max    = 0;

    // Put the link bit in the bit that the receive step takes
    invert = '{1'b0, 1'b1};
    foreach (invert[c])
        run_words.push_back({1'b1, 32'($urandom) & ~(32'd1 << (FOLD_INVERT % 32))
                             | 32'(invert[c]) << (FOLD_INVERT % 32)});
    first_clock = model.emulated_clocks;
    note($sformatf("%s: two emulated clocks, the second with every value inverted", name));
    run_clocks(2);

    // Every lane of every tile sends 1 from the AND of matches and 0 from the OR of mismatches
    send = fold_send(steps);
    for (int c = 0; c < 2; c++)
        for (int t = 0; t < TILES; t++)
            check_intent(first_clock + c, send + t, 1'b1, 32'h00FF_FFFF,
                         invert[c] ? 32'h0000_0000 : 32'h00FF_FFFF);
    check_registers();
endtask

// State update: a step that reads a state address with ld, inverts it and writes the result to
// the same state address with st and to a net with wr. The operand is read in the cycle of the
// step and the store is written at the edge that ends it, so the net must take the inverse of
// the value held before the step. A state group that loaded half a cycle early would show the
// written value on the operand, and the net would get the old value back.

function automatic lane_instr_t state_update_step(input int address);
    lane_instr_t word;
    word = lane_state_op(address, address, 16'h00FF);
    word.wr = 1'b1;
    return word;
endfunction

function automatic void state_update_steps(ref lane_instr_t steps[$]);
    int nets [$];
    bit values [$];
    bit started;

    // Set each state address to the parity of its address
    for (int a = 0; a < STATES; a++)
        steps.push_back(fold_write(FOLD_INVERT, ^6'(a), a, 1'b0, 1'b1));

    // Invert each address in place, with the result also in net a
    for (int a = 0; a < STATES; a++)
        steps.push_back(state_update_step(a));

    // Check the nets
    for (int a = 0; a < STATES; a++) begin
        nets.push_back(a);
        values.push_back(!(^6'(a)));
    end
    started = 1'b0;
    fold_checks(steps, FOLD_INVERT, nets, values, started);
endfunction

task automatic test_state_update();
    lane_instr_t steps [$];
    state_update_steps(steps);
    fold_run("state_update", steps);
endtask

// Net groups: each net of a group is written with one value and the group's last net with the
// other, so a net that took every result written to its group would end with the last net's
// value. The last net is checked before that, after the group's first net was written with the
// other value. Net 96 holds the link bit while groups 0 to 2 are swept, and net 0 while group 3
// is.

localparam int GROUP_SIZE = 32;

function automatic void net_group_sweep(ref lane_instr_t steps[$], input int invert_net,
                                        input int first_group, input int last_group, ref bit started);
    int nets [$];
    bit values [$];
    int base;

    // Write the last net of each group, then its first net with the other value
    for (int g = first_group; g <= last_group; g++) begin
        base = GROUP_SIZE * g;
        steps.push_back(fold_write(invert_net, 1'b1, base + GROUP_SIZE - 1, 1'b1, 1'b0));
        steps.push_back(fold_write(invert_net, 1'b0, base, 1'b1, 1'b0));
        nets.push_back(base + GROUP_SIZE - 1);
        values.push_back(1'b1);
    end
    fold_checks(steps, invert_net, nets, values, started);

    // Write every net in order, the last of each group with the other value
    for (int g = first_group; g <= last_group; g++)
        for (int n = 0; n < GROUP_SIZE; n++) begin
            steps.push_back(fold_write(invert_net, n == GROUP_SIZE - 1, GROUP_SIZE * g + n, 1'b1, 1'b0));
            nets.push_back(GROUP_SIZE * g + n);
            values.push_back(n == GROUP_SIZE - 1);
        end
    fold_checks(steps, invert_net, nets, values, started);
endfunction

function automatic void net_group_steps(ref lane_instr_t steps[$]);
    lane_instr_t word;
    bit          started;

    started = 1'b0;
    net_group_sweep(steps, FOLD_INVERT, 0, NETS / GROUP_SIZE - 2, started);

    // Copy the link bit to net 0
    word       = '0;
    word.src_a = 7'(FOLD_INVERT);
    word.truth = 16'hAAAA;
    word.wr    = 1'b1;
    word.dst   = 7'd0;
    steps.push_back(word);

    net_group_sweep(steps, 0, NETS / GROUP_SIZE - 1, NETS / GROUP_SIZE - 1, started);
endfunction

task automatic test_net_groups();
    lane_instr_t steps [$];
    net_group_steps(steps);
    fold_run("net_groups", steps);
endtask
