// Link, control and program tasks of the cluster testbench

// Link input driver state
bit [32:0]       link_queue [$];
bit              link_driver_enable = 1'b1;
int              link_gap_max = 0;
int              link_gap = 0;

// Link output monitor state
int              link_ready_mode = 0;
int              link_stall_max = 2;
int              link_stall = 0;
longint unsigned link_out_count = 0;
longint unsigned link_out_flagged = 0;
longint unsigned link_out_bits = 0;
longint unsigned link_out_known_bits = 0;
longint unsigned link_out_first_cycle = 0;
longint unsigned link_out_last_cycle = 0;

localparam int READY_ALWAYS = 0;
localparam int READY_RANDOM = 1;
localparam int READY_LOW    = 2;

// Edge that sampled the last control pulse, and the last start given to run
longint unsigned pulse_cycle = 0;
longint unsigned start_cycle = 0;

initial begin
    link_in_valid  = 1'b0;
    link_in_flag   = 1'b0;
    link_in_data   = '0;
    link_out_ready = 1'b0;
end

// Count words taken at this edge
always @(posedge clk) begin
    if (link_driver_enable && link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
        void'(link_queue.pop_front());
        link_gap = $urandom_range(link_gap_max);
    end
end

// The loader may hold ready low for at most three cycles, while it writes a row
int load_stall = 0;

always @(posedge clk) begin
    if (rst_n === 1'b1 && model.load_enable && link_in_valid === 1'b1 && link_in_ready !== 1'b1) begin
        load_stall++;
        if (load_stall == 4)
            fail("link_in_ready low for more than three cycles while loading");
    end else begin
        load_stall = 0;
    end
end

// Offer the next word after its gap; hold it until taken
always @(negedge clk) begin
    if (link_driver_enable) begin
        if (link_in_valid === 1'b1 && link_queue.size() > 0 && link_gap == 0) begin
            {link_in_flag, link_in_data} = link_queue[0];
        end else if (link_gap > 0) begin
            link_gap--;
            link_in_valid = 1'b0;
            {link_in_flag, link_in_data} = 33'($urandom);
        end else if (link_queue.size() > 0) begin
            link_in_valid = 1'b1;
            {link_in_flag, link_in_data} = link_queue[0];
        end else begin
            link_in_valid = 1'b0;
            {link_in_flag, link_in_data} = 33'($urandom);
        end
    end
end

task automatic link_push(input logic [31:0] data, input bit flag = 1'b0);
    link_queue.push_back({flag, data});
endtask

task automatic link_wait_idle(input int timeout_cycles = 100000);
    int waited;
    waited = 0;
    while ((link_queue.size() > 0 || link_in_valid === 1'b1) && waited < timeout_cycles) begin
        @(posedge clk);
        waited++;
    end
    if (link_queue.size() > 0)
        fail($sformatf("link: %0d words still not taken after %0d cycles", link_queue.size(), waited));
    @(negedge clk);
endtask

// Offer one word outside the queue, for up to the given number of edges
task automatic link_try_send(input logic [31:0] data, input int cycles, output bit accepted);
    link_driver_enable = 1'b0;
    @(negedge clk);
    link_in_valid = 1'b1;
    link_in_flag  = 1'b0;
    link_in_data  = data;
    accepted      = 1'b0;
    for (int i = 0; i < cycles && !accepted; i++) begin
        @(posedge clk);
        accepted = (link_in_ready === 1'b1);
    end
    @(negedge clk);
    link_in_valid      = 1'b0;
    link_driver_enable = 1'b1;
endtask

// Compare every word taken from link_out with the model
always @(posedge clk) begin
    if (rst_n === 1'b1 && link_out_valid === 1'b1 && link_out_ready === 1'b1) begin
        if (model.expected.size() == 0) begin
            fail($sformatf("link_out: unexpected word flag %b data %08h", link_out_flag, link_out_data));
        end else begin
            link_word_t want;
            want = model.expected.pop_front();
            if (link_out_flag !== want.flag
                || ((link_out_data ^ want.data) & want.known) !== 32'd0)
                fail($sformatf("link_out word %0d (slot %0d): seen flag %b data %08h, expected flag %b data %08h known %08h",
                               link_out_count, want.slot, link_out_flag, link_out_data,
                               want.flag, want.data, want.known));
            if (link_out_count == 0)
                link_out_first_cycle = cycle;
            link_out_last_cycle = cycle;
            link_out_count++;
            link_out_flagged += want.flag;
            if (want.flag) begin
                link_out_bits       += 32;
                link_out_known_bits += $countones(want.known);
            end
        end
    end
end

// A word shown without ready stays the same until taken or until valid falls at a stop
bit        link_out_waiting = 1'b0;
bit [32:0] link_out_shown;

always @(posedge clk) begin
    if (rst_n === 1'b1 && link_out_waiting && link_out_valid === 1'b1
        && {link_out_flag, link_out_data} !== link_out_shown)
        fail($sformatf("link_out changed from flag %b data %08h to flag %b data %08h without ready",
                       link_out_shown[32], link_out_shown[31:0], link_out_flag, link_out_data));
    link_out_waiting = (rst_n === 1'b1 && link_out_valid === 1'b1 && link_out_ready !== 1'b1);
    link_out_shown   = {link_out_flag, link_out_data};
end

// Ready: always, random with bounded stalls, or held low
always @(negedge clk) begin
    case (link_ready_mode)
        READY_ALWAYS: link_out_ready = 1'b1;
        READY_LOW:    link_out_ready = 1'b0;
        default: begin
            if (link_stall < link_stall_max && $urandom_range(2) == 0) begin
                link_out_ready = 1'b0;
                link_stall++;
            end else begin
                link_out_ready = 1'b1;
                link_stall     = 0;
            end
        end
    endcase
end

// Control pulses, one cycle long
task automatic ctl_pulse(input bit start, input bit stop);
    @(negedge clk);
    ctl_start = start;
    ctl_stop  = stop;
    @(posedge clk);
    pulse_cycle = cycle + 1;
    @(negedge clk);
    ctl_start = 1'b0;
    ctl_stop  = 1'b0;
endtask

task automatic ctl_start_pulse();
    ctl_pulse(1'b1, 1'b0);
endtask

task automatic ctl_stop_pulse();
    ctl_pulse(1'b0, 1'b1);
endtask

task automatic ctl_start_stop_pulse();
    ctl_pulse(1'b1, 1'b1);
endtask

task automatic wait_until_cycle(input longint unsigned target);
    while (cycle < target)
        @(posedge clk);
    @(negedge clk);
endtask

// Register access that must succeed
task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    bit error;
    ring_write(address, data, error);
    if (error)
        fail($sformatf("ring: write of %04h to 0x%02h refused", data, address));
endtask

task automatic set_load_enable(input bit value);
    reg_write(RING_CONTROL, {15'd0, value});
    model.set_load_enable(value);
endtask

// Send a command stream with load_enable set, the model taking the same words
task automatic load_words(input bit [31:0] words[$], input bit keep_enabled = 1'b0);
    if (!model.load_enable)
        set_load_enable(1'b1);
    foreach (words[i]) begin
        link_push(words[i], 1'($urandom));
        model.loader_word(words[i]);
    end
    link_wait_idle();
    wait_clk(8);
    if (!keep_enabled)
        set_load_enable(1'b0);
endtask

task automatic load_program(input epc_program image, input bit with_schedule = 1'b1,
                            input bit with_blocks = 1'b1);
    bit [31:0] words[$];
    image.commands(words, with_schedule, with_blocks);
    note($sformatf("loading %0d words", words.size()));
    load_words(words);
endtask

// Link input words of a run, given to the model now and to the link after the start
bit [32:0] run_words [$];

// A core reset in the middle of run_clocks ends it quietly when the test asks for that
bit run_abandon_on_reset = 1'b0;
bit run_abandoned = 1'b0;

task automatic add_run_words(input int count);
    repeat (count)
        run_words.push_back(33'({$urandom, $urandom}));
endtask

// Start, give the run's link words, stop after the given number of emulated clocks and wait
// for the cluster to stop; the model predicts the whole run first. Words in run_words are
// offered from the sixth cycle after the start, ahead of the first pop at slot 8 or later.
task automatic run_clocks(input int clocks, input bit check_end = 1'b1);
    longint unsigned end_cycle;

    if (!model.start_allowed())
        fail("run_clocks: the cluster cannot start here");
    model.start();
    foreach (run_words[i])
        model.link_in_push(run_words[i][32], run_words[i][31:0]);
    model.run_clocks(clocks);

    if (clocks == 1)
        ctl_start_stop_pulse();
    else
        ctl_start_pulse();
    start_cycle = pulse_cycle;
    note($sformatf("run of %0d emulated clocks started", clocks));
    wait_clk(6);
    foreach (run_words[i])
        link_push(run_words[i][31:0], run_words[i][32]);
    run_words.delete();

    if (clocks > 1) begin
        run_wait_until(start_cycle + STEPS * (clocks - 1) + STEPS / 2);
        if (run_abandoned)
            return;
        ctl_stop_pulse();
    end
    end_cycle = start_cycle + STEPS * clocks + 24;
    run_wait_until(end_cycle);
    if (run_abandoned)
        return;
    if (check_end)
        check_run_end();
endtask

task automatic run_wait_until(input longint unsigned target);
    run_abandoned = 1'b0;
    while (cycle < target) begin
        @(posedge clk);
        if (run_abandon_on_reset && rst_n !== 1'b1) begin
            note("run abandoned at a core reset");
            while (rst_n !== 1'b1)
                @(posedge clk);
            link_queue.delete();
            model.expected.delete();
            run_abandoned = 1'b1;
            @(negedge clk);
            return;
        end
    end
    @(negedge clk);
endtask

task automatic check_run_end();
    bit [15:0] status;
    if (link_queue.size() > 0)
        fail($sformatf("link: %0d run words not taken by the end of the run", link_queue.size()));
    ring_read_value(RING_STATUS, status);
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_STOP_PENDING] !== 1'b0)
        fail($sformatf("STATUS %04h after the run, expected running and stop_pending clear", status));
    if (model.expected.size() > 0)
        fail($sformatf("link_out: %0d expected words not seen, the first for slot %0d",
                       model.expected.size(), model.expected[0].slot));
    model.expected.delete();
endtask

// Counters and flags against the model
task automatic check_registers();
    logic [15:0] value;
    logic [63:0] cycles;
    logic [31:0] clocks;

    ring_expect_read(RING_FLAGS, model.flags(), 16'h000F);
    ring_expect_read(RING_DISCARD, model.discard);
    ring_expect_read(RING_GUARD_MISS, model.guard_miss);
    for (int i = 0; i < 4; i++) begin
        ring_read_value(8'(RING_CYCLES + i), value);
        cycles[16*i +: 16] = value;
    end
    for (int i = 0; i < 2; i++) begin
        ring_read_value(8'(RING_EMUL + i), value);
        clocks[16*i +: 16] = value;
    end
    if (cycles !== 64'(model.cycles))
        fail($sformatf("CYCLES reads %0d, expected %0d", cycles, model.cycles));
    if (clocks !== 32'(model.emulated_clocks))
        fail($sformatf("EMUL_CLOCKS reads %0d, expected %0d", clocks, model.emulated_clocks));
    note($sformatf("registers: flags %04h, discard %0d, guard misses %0d, %0d cycles, %0d emulated clocks",
                   model.flags(), model.discard, model.guard_miss, model.cycles, model.emulated_clocks));
endtask

task automatic clear_flags(input bit [15:0] mask);
    reg_write(RING_FLAGS, mask);
    model.clear_flags(mask);
endtask

// Fail on whatever the scratch model of a generator could not predict
function automatic void check_generator(input epc_generator generator);
    foreach (generator.scratch.problems[i])
        fail($sformatf("program: %s", generator.scratch.problems[i]));
endfunction

// Short random program valid from any store contents, with a light schedule; steps from
// executed to tail_end - 1 are skipped
function automatic epc_program small_program(input int executed = 24, input int tail_end = STEPS);
    epc_generator generator;
    generator = new(executed);
    generator.tail_end = tail_end;
    for (int t = 0; t < TILES; t++)
        for (int e = 0; e < ENTRIES; e++)
            generator.image.blocks[t][e] = '0;
    for (int s = 2; s < STEPS - 2; s++)
        for (int d = 0; d < TILES; d++)
            if ($urandom_range(3) == 0)
                generator.image.route(s, d, $urandom_range(TILES - 1));
    for (int s = 8; s < executed + 4 && s < 250; s += 4)
        generator.image.route(s, DEST_LINK, (s / 4) % TILES);
    generator.generate_program();
    check_generator(generator);
    return generator.image;
endfunction
