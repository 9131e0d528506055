// Runs of the cluster testbench: workload, guards, exchange, load, link, control

// Lane instructions for directed steps

function automatic lane_instr_t lane_send(input int xsel, input bit [15:0] truth, input int source = 0);
    lane_instr_t word;
    word       = '0;
    word.truth = truth;
    word.src_a = 7'(source);
    word.xo    = 1'b1;
    word.xsel  = 5'(xsel);
    return word;
endfunction

function automatic lane_instr_t lane_receive(input int xsel, input int rxb);
    lane_instr_t word;
    word      = '0;
    word.rx   = 1'b1;
    word.xsel = 5'(xsel);
    word.rxb  = 2'(rxb);
    return word;
endfunction

// Result equals the net read on operand a
function automatic lane_instr_t lane_guard(input int source);
    lane_instr_t word;
    word       = '0;
    word.truth = 16'hAAAA;
    word.src_a = 7'(source);
    word.guard = 1'b1;
    return word;
endfunction

function automatic lane_instr_t lane_constant(input bit value, input bit guard = 1'b0);
    lane_instr_t word;
    word       = '0;
    word.truth = value ? 16'hFFFF : 16'h0000;
    word.guard = guard;
    return word;
endfunction

function automatic block_entry_t block(input int guard_step, input int first, input int last);
    block_entry_t entry;
    entry.valid      = 1'b1;
    entry.guard_step = 8'(guard_step);
    entry.first      = 8'(first);
    entry.last       = 8'(last);
    return entry;
endfunction

// Check that the model predicts what a directed step was written for. The latest prediction
// counts, because a core reset starts the emulated clocks from 0 again.
function automatic void check_intent(input longint clock, input int slot, input bit flag,
                                     input bit [31:0] mask = 32'd0, input bit [31:0] value = 32'd0);
    for (int i = model.history.size() - 1; i >= 0; i--)
        if (model.history[i].clock == clock && model.history[i].slot == slot) begin
            link_word_t word;
            word = model.history[i];
            if (word.flag !== flag || ((word.data ^ value) & mask) !== 32'd0
                || (word.known & mask) !== mask)
                fail($sformatf("program intent: clock %0d slot %0d predicted flag %b data %08h known %08h, meant flag %b data %08h under %08h",
                               clock, slot, word.flag, word.data, word.known, flag, value, mask));
            return;
        end
    fail($sformatf("program intent: no link word predicted for clock %0d slot %0d", clock, slot));
endfunction

function automatic void print_figure(input string name, input real value);
    if (value == real'(longint'(value)))
        $display("FIGURE %s %0d", name, longint'(value));
    else
        $display("FIGURE %s %0.3f", name, value);
endfunction

// Registers read back after a run
logic [63:0] read_cycles;
logic [31:0] read_clocks;

task automatic read_counters();
    logic [15:0] value;
    for (int i = 0; i < 4; i++) begin
        ring_read_value(8'(RING_CYCLES + i), value);
        read_cycles[16*i +: 16] = value;
    end
    for (int i = 0; i < 2; i++) begin
        ring_read_value(8'(RING_EMUL + i), value);
        read_clocks[16*i +: 16] = value;
    end
endtask

// Every lane busy in every step for ten emulated clocks, every guard true
task automatic test_workload();
    epc_generator generator;
    logic [15:0]  config_value;
    int           clocks;
    int           lanes;
    int           tiles;
    real          per_clock;
    real          evaluations;
    real          start_ns;
    real          end_ns;

    clocks    = 10;
    generator = new(STEPS);

    // Every tile receives from another tile in every slot, the link feeds one tile a slot
    for (int s = 0; s < STEPS; s++)
        for (int d = 0; d < TILES; d++)
            generator.image.route(s, d, (d + 1 + s) % TILES);
    for (int s = 8; s <= 250; s++) begin
        generator.image.route(s, s % TILES, SOURCE_LINK);
        generator.image.route(s, DEST_LINK, (s + 3) % TILES);
    end

    // Two blocks a tile whose guard lanes always read true
    generator.image.set_block_all(0, block(20, 40, 90));
    generator.image.set_block_all(1, block(150, 160, 200));
    for (int e = 2; e < ENTRIES; e++)
        generator.image.set_block_all(e, '0);
    generator.fix_all(20, 0, lane_constant(1'b1, 1'b1));
    generator.fix_all(150, 0, lane_constant(1'b1, 1'b1));
    generator.percent_send    = 70;
    generator.percent_receive = 30;

    repeat (generator.image.pops_per_clock())
        generator.link_words.push_back(33'({$urandom, $urandom}));
    note("generating the workload program");
    generator.generate_program();
    check_generator(generator);
    load_program(generator.image);

    // Same link words in the first clock as the generator saw
    foreach (generator.link_words[i])
        run_words.push_back(generator.link_words[i]);
    add_run_words(generator.image.pops_per_clock() * (clocks - 1));

    link_ready_mode = READY_ALWAYS;
    link_gap_max    = 0;
    link_out_count  = 0;
    link_out_flagged = 0;
    start_ns = $realtime + 10.0 * core_period_ns;
    end_ns   = start_ns + real'(STEPS * clocks - 10) * core_period_ns;
    run_clocks(clocks);
    check_registers();

    // Figures from the registers and the link output
    ring_read_value(RING_CONFIG, config_value);
    lanes = config_value[7:0];
    tiles = config_value[11:8];
    read_counters();
    if (read_clocks == 0 || link_out_count == 0) begin
        fail("workload: no emulated clock or no link word to measure");
    end else begin
        per_clock   = real'(read_cycles) / real'(read_clocks);
        evaluations = real'(tiles * lanes) * real'(link_out_flagged) / real'(link_out_count)
                      * real'(STEPS) / per_clock;
        if (link_out_last_cycle - link_out_first_cycle != longint'(STEPS * (clocks - 1) + 242))
            fail($sformatf("workload: %0d cycles between the first and last link word, expected %0d",
                           link_out_last_cycle - link_out_first_cycle, STEPS * (clocks - 1) + 242));
        note($sformatf("%0d link words, %0d flagged, %0d of %0d bits known", link_out_count,
                       link_out_flagged, link_out_known_bits, link_out_bits));
        if (link_out_known_bits * 10 < link_out_bits * 9)
            fail("workload: fewer than 90% of the flagged link bits are predicted");
        print_figure("evaluations_per_cycle", evaluations);
        print_figure("cycles_per_emulated_clock", per_clock);
    end
    print_figure("workload_start_ns", start_ns);
    print_figure("workload_end_ns", end_ns);
endtask

// Guard bits come in from the link at slot 8, are received at step 12 by lanes 16 to 22
// (bit k into net 96 + k of lane 16 + k) and read by one guard lane each
function automatic void guard_inputs(input epc_generator generator, input int bits);
    for (int d = 0; d < TILES; d++)
        generator.image.route(8, d, SOURCE_LINK);
    for (int k = 0; k < bits; k++)
        generator.fix_all(12, 16 + k, lane_receive(k, 3));
endfunction

function automatic bit [32:0] guard_word(input bit [7:0] guards);
    return {1'b1, 32'($urandom) & ~32'hFF | 32'(guards)};
endfunction

task automatic test_guards();
    epc_generator generator;
    bit [7:0]     pattern [4];
    int           executed;
    longint       first_clock;
    bit           inner_runs [4];
    bit           long_runs [4];
    int           guard_tiles [3] = '{0, 6, 7};

    executed  = 64;
    generator = new(executed);
    generator.tail_end  = 252;
    generator.net_limit = 96;
    guard_inputs(generator, 7);
    generator.fix_all(12, 15, lane_receive(7, 3));

    // Guard lanes: bit k is the guard of its step
    generator.fix_all(14, 16, lane_guard(96));
    generator.fix_all(15, 17, lane_guard(97));
    generator.fix_all(16, 18, lane_guard(98));
    generator.fix_all(17, 19, lane_guard(99));
    generator.fix_all(40, 20, lane_guard(100));
    generator.fix_all(45, 21, lane_guard(101));
    generator.fix_all(23, 22, lane_guard(102));
    generator.fix_all(252, 15, lane_guard(103));

    for (int t = 0; t < TILES; t++)
        for (int e = 0; e < ENTRIES; e++)
            generator.image.blocks[t][e] = '0;

    // Tile 0: distance 7, back-to-back blocks with the first false, a one-step block
    generator.image.blocks[0][0] = block(14, 21, 24);
    generator.image.blocks[0][1] = block(15, 26, 29);
    generator.image.blocks[0][2] = block(16, 30, 33);
    generator.image.blocks[0][4] = block(17, 36, 36);

    // Tile 1: a block at step 2 guarded from the clock before, a guard inside its own block
    generator.image.blocks[1][3] = block(40, 2, 5);
    generator.image.blocks[1][5] = block(45, 42, 49);

    // Tiles 2 and 5: the guard of a later block sits inside a block that gets skipped, so both
    // tiles miss it in one cycle
    generator.image.blocks[2][0] = block(14, 21, 24);
    generator.image.blocks[2][6] = block(23, 52, 56);
    generator.image.blocks[5][1] = block(14, 21, 24);
    generator.image.blocks[5][8] = block(23, 52, 56);

    // Tile 4: guard at 252 for the block at 3 of the next clock, exactly 7 steps on
    generator.image.blocks[4][0] = block(252, 3, 4);

    // Tile 4: block 44 to 56 computes the guard of its next instance at step 47 from bit 7,
    // which alternates, so the block runs and is skipped in turn. The guard comes back at the
    // fetch of step 54, and steps 54 to 56 must still follow the decision taken at step 44.
    // The block ends before step 57, the guard step of the tail.
    generator.image.blocks[4][1] = block(47, 44, 56);
    generator.fix(4, 47, 15, lane_guard(103));

    // Tile 3: the same tables as tile 0 in other entries
    generator.image.blocks[3][7]  = block(14, 21, 24);
    generator.image.blocks[3][9]  = block(15, 26, 29);
    generator.image.blocks[3][11] = block(16, 30, 33);
    generator.image.blocks[3][13] = block(17, 36, 36);

    // Tiles 0, 6 and 7: a guard step that no guard lane reports keeps its guard; block 52 to
    // 56 is always false, and its guard step 54 for block 61 to 62 comes right after a
    // reported guard at step 51 that belongs to no entry
    foreach (guard_tiles[i]) begin
        generator.image.blocks[guard_tiles[i]][5] = block(38, 46, 47);
        generator.image.blocks[guard_tiles[i]][6] = block(44, 52, 56);
        generator.image.blocks[guard_tiles[i]][8] = block(54, 61, 62);
        generator.fix(guard_tiles[i], 44, 10, lane_constant(1'b0, 1'b1));
        generator.fix(guard_tiles[i], 51, 10, lane_constant(1'b0, 1'b1));
    end

    // Link output shows the block edges of tiles 0, 1, 2 and 4
    for (int s = 2; s < 8; s++)
        generator.image.route(s, DEST_LINK, (s == 3 || s == 4 || s == 7) ? 4 : 1);
    for (int s = 8; s < 20; s++)
        generator.image.route(s, DEST_LINK, 3);
    for (int s = 20; s < 38; s++)
        generator.image.route(s, DEST_LINK, 0);
    for (int s = 38; s < 51; s++)
        generator.image.route(s, DEST_LINK, 1);
    for (int s = 51; s < 58; s++)
        generator.image.route(s, DEST_LINK, 2);
    for (int s = 58; s < 66; s++)
        generator.image.route(s, DEST_LINK, 4 + s % 4);
    generator.image.route(46, DEST_LINK, 0);
    generator.image.route(47, DEST_LINK, 7);
    generator.image.route(55, DEST_LINK, 7);
    generator.image.route(61, DEST_LINK, 0);
    generator.image.route(62, DEST_LINK, 6);
    generator.image.route(44, DEST_LINK, 4);
    generator.image.route(54, DEST_LINK, 4);
    generator.image.route(56, DEST_LINK, 4);

    // Random exchange among the tiles
    for (int s = 2; s < STEPS - 2; s++)
        for (int d = 0; d < TILES; d++)
            if (s != 8 && $urandom_range(1))
                generator.image.route(s, d, $urandom_range(TILES - 1));

    // Guards per emulated clock: bits 0 to 6
    pattern[0] = 8'b01000101;
    pattern[1] = 8'b10111010;
    pattern[2] = 8'b00100101;
    pattern[3] = 8'b11011110;
    generator.link_words.push_back(guard_word(pattern[0]));
    generator.generate_program();
    check_generator(generator);
    load_program(generator.image);

    link_ready_mode = READY_ALWAYS;
    for (int c = 0; c < 4; c++)
        run_words.push_back(c == 0 ? generator.link_words[0] : guard_word(pattern[c]));
    first_clock = model.emulated_clocks;
    run_clocks(4);
    inner_runs[0] = 1'b1;
    long_runs[0]  = 1'b1;
    for (int c = 1; c < 4; c++) begin
        inner_runs[c] = inner_runs[c - 1] ? pattern[c - 1][5] : 1'b1;
        long_runs[c]  = long_runs[c - 1] ? pattern[c - 1][7] : 1'b1;
    end
    if (long_runs[1] || !long_runs[2])
        fail("guards: tile 4's block 44 to 56 does not run and skip in turn");
    for (int c = 0; c < 4; c++) begin
        bit [7:0] bits;
        bits = pattern[c];

        // Tile 0: steps f - 1 and l + 1 run, the blocks follow their guards
        check_intent(first_clock + c, 20, 1'b1);
        for (int s = 21; s <= 24; s++)
            check_intent(first_clock + c, s, bits[0]);
        check_intent(first_clock + c, 25, 1'b1);
        check_intent(first_clock + c, 26, bits[1]);
        check_intent(first_clock + c, 29, bits[1]);
        check_intent(first_clock + c, 30, bits[2]);
        check_intent(first_clock + c, 33, bits[2]);
        check_intent(first_clock + c, 34, 1'b1);
        check_intent(first_clock + c, 35, 1'b1);
        check_intent(first_clock + c, 36, bits[3]);
        check_intent(first_clock + c, 37, 1'b1);

        // Tile 1: block 2 to 5 on the guard of step 40 one clock before, true at the start
        check_intent(first_clock + c, 2, c == 0 ? 1'b1 : pattern[c - 1][4]);
        check_intent(first_clock + c, 5, c == 0 ? 1'b1 : pattern[c - 1][4]);
        check_intent(first_clock + c, 6, 1'b1);

        // Tile 4: block 3 to 4 on the guard of step 252 one clock before
        check_intent(first_clock + c, 3, c == 0 ? 1'b1 : pattern[c - 1][7]);
        check_intent(first_clock + c, 4, c == 0 ? 1'b1 : pattern[c - 1][7]);
        check_intent(first_clock + c, 7, 1'b1);

        // Tile 1: guard step 45 inside its block; a skipped block runs again the clock after
        check_intent(first_clock + c, 41, 1'b1);
        check_intent(first_clock + c, 42, inner_runs[c]);
        check_intent(first_clock + c, 49, inner_runs[c]);
        check_intent(first_clock + c, 50, 1'b1);

        // Tile 2: guard step 23 of block 52 to 56 inside block 21 to 24
        check_intent(first_clock + c, 51, 1'b1);
        check_intent(first_clock + c, 52, !bits[0] || bits[6]);
        check_intent(first_clock + c, 57, 1'b1);

        // Tiles 0, 6 and 7: guard step 38 unreported, block 52 to 56 false, its inner guard
        // step 54 passed unexecuted
        check_intent(first_clock + c, 46, 1'b1);
        check_intent(first_clock + c, 47, 1'b1);
        check_intent(first_clock + c, 55, 1'b0);
        check_intent(first_clock + c, 61, 1'b1);
        check_intent(first_clock + c, 62, 1'b1);

        // Tile 4: the first and the last steps of block 44 to 56 follow one decision
        check_intent(first_clock + c, 44, long_runs[c]);
        check_intent(first_clock + c, 54, long_runs[c]);
        check_intent(first_clock + c, 56, long_runs[c]);
    end
    note($sformatf("tile 0 executed %0d steps, tile 1 %0d, tile 2 %0d, %0d guard misses",
                   model.executed_steps[0], model.executed_steps[1], model.executed_steps[2],
                   model.guard_miss));
    if (model.guard_miss == 0)
        fail("guards: the program passed no guard step unexecuted");
    check_registers();

    // Clear the count it has reached
    ring_expect_write(RING_GUARD_MISS, 16'hA5A5);
    model.guard_miss = '0;
    ring_expect_read(RING_GUARD_MISS, 16'h0000);
endtask

task automatic test_exchange();
    epc_generator generator;
    bit [2:0]     pattern [3];
    int           executed;
    int           out_slots [10];
    int           out_tiles [10];
    longint       first_clock;

    executed  = 48;
    generator = new(executed);
    generator.tail_end  = 252;
    generator.net_limit = 96;
    for (int t = 0; t < TILES; t++)
        for (int e = 0; e < ENTRIES; e++)
            generator.image.blocks[t][e] = '0;

    // Random exchange first, directed routes below take over their slots
    for (int s = 2; s < STEPS - 2; s++)
        for (int d = 0; d < TILES; d++)
            if ($urandom_range(3) != 0)
                generator.image.route(s, d, $urandom_range(TILES - 1));
    guard_inputs(generator, 3);

    // Tile 0 skips 20 to 23 on guard bit 0; tile 2 runs 24 to 26 on bit 1 OR bit 2
    generator.image.blocks[0][0] = block(13, 20, 23);
    generator.image.blocks[2][0] = block(14, 24, 26);
    generator.fix_all(13, 16, lane_guard(96));
    generator.fix_all(14, 17, lane_guard(97));
    generator.fix_all(14, 18, lane_guard(98));

    // Receiver holds: tile 1 takes bits 12 to 15 of tile 0 at slots 12 and 20 (steps 16 and 24)
    for (int i = 0; i < 4; i++) begin
        generator.fix(0, 12, i, lane_send(12 + i, 16'h0000));
        generator.fix(0, 20, i, lane_send(12 + i, 16'hFFFF));
        generator.fix(1, 16, i, lane_receive(12 + i, 3));
        generator.fix(1, 24, i, lane_receive(12 + i, 3));
        generator.fix(1, 46, i, lane_send(i, 16'hAAAA, 108 + i));
    end
    generator.quiet(0, 12);
    generator.quiet(0, 20);
    generator.quiet(1, 46);
    generator.image.route(12, 1, 0);
    generator.image.route(20, 1, 0);

    // Two lanes on one exchange bit: 1 OR 0 on bit 4, 0 OR 0 on bit 6
    generator.fix(3, 30, 0, lane_send(4, 16'hFFFF));
    generator.fix(3, 30, 1, lane_send(4, 16'h0000));
    generator.fix(3, 30, 2, lane_send(6, 16'h0000));
    generator.fix(3, 30, 3, lane_send(6, 16'h0000));
    generator.quiet(3, 30);

    // Result and received bit on one net: the result (0) wins over the received 1
    begin
        lane_instr_t both;
        both       = lane_receive(7, 3);
        both.wr    = 1'b1;
        both.dst   = 7'd103;
        both.truth = 16'h0000;
        generator.fix(4, 28, 5, both);
        generator.fix(4, 28, 6, lane_receive(7, 3));
        generator.fix(4, 34, 5, lane_send(9, 16'hAAAA, 103));
        generator.fix(4, 34, 6, lane_send(10, 16'hAAAA, 103));
        generator.quiet(4, 34);
        generator.image.route(24, 4, SOURCE_LINK);
    end

    // Unflagged link word: tile 5 lane 3 clears net 104 at step 30, takes bit 8 of the link word
    // of slot 28 at step 32 and sends it at step 38. The bit is 1, and it lands only when the
    // word is flagged.
    begin
        lane_instr_t clear;
        clear     = lane_constant(1'b0);
        clear.wr  = 1'b1;
        clear.dst = 7'd104;
        generator.fix(5, 30, 3, clear);
        generator.fix(5, 32, 3, lane_receive(8, 3));
        generator.fix(5, 38, 3, lane_send(3, 16'hAAAA, 104));
        generator.image.route(28, 5, SOURCE_LINK);
    end

    // Shared and distinct bits: lanes 0 and 1 of tile 5 take bit 3, lane 2 takes bit 4
    generator.fix(6, 16, 0, lane_send(3, 16'hFFFF));
    generator.fix(6, 16, 1, lane_send(4, 16'h0000));
    generator.quiet(6, 16);
    generator.fix(5, 20, 0, lane_receive(3, 3));
    generator.fix(5, 20, 1, lane_receive(3, 3));
    generator.fix(5, 20, 2, lane_receive(4, 3));
    for (int i = 0; i < 3; i++)
        generator.fix(5, 38, i, lane_send(i, 16'hAAAA, i < 2 ? 99 : 100));
    generator.quiet(5, 38);
    generator.image.route(16, 5, 6);

    // Latency s + 4: only the word of slot 36 has bit 11 set; tile 7 takes bit 11 at 39, 40, 41
    generator.fix(6, 35, 0, lane_send(11, 16'h0000));
    generator.fix(6, 36, 0, lane_send(11, 16'hFFFF));
    generator.fix(6, 37, 0, lane_send(11, 16'h0000));
    generator.quiet(6, 35);
    generator.quiet(6, 36);
    generator.quiet(6, 37);
    for (int s = 35; s <= 37; s++)
        generator.image.route(s, 7, 6);
    generator.fix(7, 39, 1, lane_receive(11, 3));
    generator.fix(7, 40, 0, lane_receive(11, 3));
    generator.fix(7, 41, 2, lane_receive(11, 3));
    for (int i = 0; i < 3; i++)
        generator.fix(7, 42, i, lane_send(i, 16'hAAAA, 107));
    generator.quiet(7, 42);

    // Words in flight at a stop: tile 2 sends bit 16 + j alone at step 252 + j, and lane j of
    // tile 6 takes it at step j of the next emulated clock into net 112 + j. Tile 6 shows the
    // four bits on the link at slot 6 and clears them at step 44.
    for (int j = 0; j < 4; j++) begin
        lane_instr_t clear;
        clear     = lane_constant(1'b0);
        clear.wr  = 1'b1;
        clear.dst = 7'(112 + j);
        generator.fix(2, 252 + j, j, lane_send(16 + j, 16'hFFFF));
        generator.quiet(2, 252 + j);
        generator.image.route(252 + j, 6, 2);
        generator.fix(6, j, j, lane_receive(16 + j, 3));
        generator.fix(6, 6, j, lane_send(16 + j, 16'hAAAA, 112 + j));
        generator.fix(6, 44, j, clear);
    end
    generator.quiet(6, 6);
    generator.image.route(6, DEST_LINK, 6);

    // Link output slots, four apart for the random ready
    out_slots = '{10, 14, 18, 22, 26, 30, 34, 38, 42, 46};
    out_tiles = '{2, 3, 0, 0, 2, 3, 4, 5, 7, 1};
    foreach (out_slots[i])
        generator.image.route(out_slots[i], DEST_LINK, out_tiles[i]);

    pattern[0] = 3'b000;
    pattern[1] = 3'b011;
    pattern[2] = 3'b100;
    generator.link_words.push_back(guard_word({5'd0, pattern[0]}));
    generator.link_words.push_back({1'b1, 32'($urandom) | 32'h80});
    generator.link_words.push_back({1'b0, 32'($urandom) | 32'h100});
    generator.generate_program();
    check_generator(generator);
    load_program(generator.image);

    link_ready_mode = READY_RANDOM;
    link_gap_max    = 3;
    for (int c = 0; c < 3; c++) begin
        run_words.push_back(c == 0 ? generator.link_words[0] : guard_word({5'd0, pattern[c]}));
        run_words.push_back(c == 0 ? generator.link_words[1] : {1'b1, 32'($urandom) | 32'h80});
        run_words.push_back(c == 0 ? generator.link_words[2] : {1'(c), 32'($urandom) | 32'h100});
    end
    first_clock = model.emulated_clocks;
    run_clocks(3);
    for (int c = 0; c < 3; c++) begin
        check_intent(first_clock + c, 22, pattern[c][0]);
        check_intent(first_clock + c, 26, pattern[c][1] | pattern[c][2]);
        check_intent(first_clock + c, 30, 1'b1, 32'h50, 32'h10);
        check_intent(first_clock + c, 34, 1'b1, 32'h600, 32'h400);
        check_intent(first_clock + c, 38, 1'b1, 32'hF, c[0] ? 32'hB : 32'h3);
        check_intent(first_clock + c, 42, 1'b1, 32'h7, 32'h1);
        check_intent(first_clock + c, 46, 1'b1, 32'hF, pattern[c][0] ? 32'hF : 32'h0);
        if (c > 0)
            check_intent(first_clock + c, 6, 1'b1, 32'h000F_0000, 32'h000F_0000);
    end
    check_registers();

    // The words of steps 252 to 255 wait in the receive register, the crossbar, the send
    // register and the lane output flops over the stop, and reach tile 6 in order after it
    note("exchange: words of steps 252 to 255 in flight over a stop");
    run_words.push_back(guard_word({5'd0, pattern[1]}));
    run_words.push_back({1'b1, 32'($urandom) | 32'h80});
    run_words.push_back({1'b1, 32'($urandom) | 32'h100});
    first_clock = model.emulated_clocks;
    run_clocks(1);
    check_intent(first_clock, 6, 1'b1, 32'h000F_0000, 32'h000F_0000);
    check_intent(first_clock, 38, 1'b1, 32'hF, 32'hB);
    check_registers();
endtask

// Program load: framing errors, a refused start in mid-command, broadcast and overrides

// Send the command that starts at words[position] and step past it
task automatic send_command(ref bit [31:0] words[$], ref int position);
    int length;
    length = int'(words[position][27:24]) + 2;
    for (int i = 0; i < length; i++) begin
        link_push(words[position + i], 1'($urandom));
        model.loader_word(words[position + i]);
    end
    position += length;
endtask

task automatic send_words(input bit [31:0] words[$]);
    foreach (words[i]) begin
        link_push(words[i], 1'($urandom));
        model.loader_word(words[i]);
    end
endtask

task automatic test_load();
    epc_generator generator;
    epc_program   image;
    bit [31:0]    words [$];
    bit [31:0]    bad [$];
    bit [31:0]    part [$];
    bit [127:0]   garbage;
    longint       first_clock;
    int           position;
    int           executed;
    int           last;

    executed  = 16;
    generator = new(executed);
    for (int t = 0; t < TILES; t++)
        for (int e = 0; e < ENTRIES; e++)
            generator.image.blocks[t][e] = '0;
    generator.image.blocks[3][2] = block(4, 12, 13);
    generator.fix(3, 4, 9, lane_constant(1'b0, 1'b1));

    // Tile 3 differs from the others at step 5
    for (int l = 0; l < LANES; l += 5)
        generator.fix(3, 5, l, lane_send(l, 16'hFFFF));
    for (int s = 2; s < STEPS - 2; s++)
        for (int d = 0; d < TILES; d++)
            if ($urandom_range(1))
                generator.image.route(s, d, $urandom_range(TILES - 1));
    for (int s = 2; s < 20; s++)
        generator.image.route(s, DEST_LINK, (s == 5 || (s >= 11 && s <= 14)) ? 3 : s % TILES);
    generator.generate_program();
    check_generator(generator);
    image = generator.image;
    image.commands(words);

    link_gap_max    = 3;
    link_ready_mode = READY_ALWAYS;
    set_load_enable(1'b1);

    // Start in mid-command is refused, the command completes afterwards
    note("start in mid-command");
    for (int i = 0; i < 3; i++) begin
        link_push(words[i]);
        model.loader_word(words[i]);
    end
    link_wait_idle();
    wait_clk(4);
    ring_expect_read(RING_STATUS, 16'h0002, 16'h0023);
    ctl_start_pulse();
    model.start_refused = 1'b1;
    wait_clk(8);
    ring_expect_read(RING_STATUS, 16'h0002, 16'h0023);
    ring_expect_read(RING_FLAGS, 16'h0001, 16'h000F);
    link_push(words[3]);
    model.loader_word(words[3]);
    position = 4;
    send_command(words, position);
    clear_flags(16'h0001);

    // Each framing error sets load_error alone; the command after it must still land
    note("bad check word, unknown opcodes, wrong counts, bad tiles and index");
    garbage = image.macro_row(0, 3, 2);
    garbage[43:28]   = ~garbage[43:28];
    garbage[54]      = 1'b1;
    garbage[107:92]  = ~garbage[107:92];
    garbage[118]     = 1'b1;
    bad.delete();
    epc_program::instr_command(bad, TILE_ALL, 2, 3, garbage);
    last = bad.size() - 1;
    bad[last] ^= 32'h0000_0100;
    for (int item = 0; item < 12; item++) begin
        if (item > 0) begin
            bad.delete();
            case (item)
                1:  bad.push_back({4'h0, 4'd4, 4'd0, 4'd0, 16'd0});
                2:  bad.push_back({4'h7, 4'd1, 4'd1, 4'd0, 16'd3});
                3:  bad.push_back({OP_INSTR, 4'd3, 4'd0, 4'd0, 16'd3});
                4:  bad.push_back({OP_BLOCK, 4'd2, 4'd0, 4'd1, 16'd0});
                5:  bad.push_back({OP_SCHED, 4'd1, 4'd0, 4'd0, 16'd4});
                6:  bad.push_back({OP_INSTR, 4'd4, 4'd9, 4'd0, 16'd3});
                7:  bad.push_back({OP_BLOCK, 4'd1, 4'd14, 4'd0, 16'd0});
                8:  bad.push_back({OP_SCHED, 4'd2, TILE_ALL, 4'd0, 16'd4});
                9:  bad.push_back({OP_SCHED, 4'd2, 4'd2, 4'd0, 16'd4});
                10: bad.push_back({OP_INSTR, 4'd4, 4'd0, 4'd12, 16'd3});
                default: bad.push_back({OP_INSTR, 4'd4, 4'd0, 4'd15, 16'd3});
            endcase
        end
        send_words(bad);
        send_command(words, position);
        link_wait_idle();
        wait_clk(4);
        ring_expect_read(RING_FLAGS, 16'h0002, 16'h000F);
        clear_flags(16'h0002);
    end

    // Broadcast, then tile rows over it; a tile row, then a broadcast over it
    part.delete();
    epc_program::instr_command(part, TILE_ALL, 0, 5, garbage);
    epc_program::instr_command(part, 4'd6, 1, 6, ~garbage);
    send_words(part);
    while (position < words.size())
        send_command(words, position);
    link_wait_idle();
    wait_clk(8);

    // Abandon a command by clearing load_enable, then load a row again
    note("command abandoned by clearing load_enable");
    part.delete();
    epc_program::instr_command(part, TILE_ALL, 7, 8, garbage);
    for (int i = 0; i < 3; i++) begin
        link_push(part[i]);
        model.loader_word(part[i]);
    end
    link_wait_idle();
    wait_clk(4);
    ring_expect_read(RING_STATUS, 16'h0002, 16'h0023);
    set_load_enable(1'b0);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h0023);
    ring_expect_read(RING_FLAGS, 16'h0000, 16'h000F);
    part.delete();
    epc_program::instr_command(part, TILE_ALL, 7, 8, image.macro_row(0, 8, 7));
    load_words(part);

    // Start refused once more, then a clean start
    set_load_enable(1'b1);
    ctl_start_pulse();
    model.start_refused = 1'b1;
    set_load_enable(1'b0);
    ring_expect_read(RING_FLAGS, 16'h0001, 16'h000F);

    first_clock = model.emulated_clocks;
    run_clocks(2);
    for (int c = 0; c < 2; c++) begin
        check_intent(first_clock + c, 5, 1'b1, 32'h0010_8421, 32'h0010_8421);
        check_intent(first_clock + c, 11, 1'b1);
        check_intent(first_clock + c, 12, 1'b0);
        check_intent(first_clock + c, 13, 1'b0);
        check_intent(first_clock + c, 14, 1'b1);
    end
    check_registers();
    clear_flags(16'h0001);
    ring_expect_read(RING_FLAGS, 16'h0000);
endtask

// Link in run mode: words in flight across stops, overflow, underrun, discards
task automatic test_link();
    epc_program image;
    bit [31:0]  words [$];
    bit         valid_seen;
    int         executed;

    executed = 24;
    image  = small_program(executed, 248);

    // Pops at slots 12 and 40, link output every fourth slot up to 248
    image.route(12, 2, SOURCE_LINK);
    image.route(40, DEST_LINK, SOURCE_LINK);
    image.route(40, 6, SOURCE_LINK);
    for (int s = 8; s <= 248; s += 4)
        if (s != 40)
            image.route(s, DEST_LINK, s % TILES);
    for (int s = 0; s < 2; s++)
        image.route(s, DEST_LINK, 15);
    for (int s = 252; s < STEPS; s++)
        image.route(s, DEST_LINK, 15);
    load_program(image);

    // Two spare words stay in the input FIFO over the stop and go first in the next run
    link_ready_mode = READY_RANDOM;
    link_gap_max    = 2;
    note("run with two spare link words");
    add_run_words(2 * 1 + 2);
    run_clocks(1);
    if (model.link_in.size() != 2)
        fail("link: model does not hold two spare words");

    // Schedule rows 253 to 1 send on the link; their words cross the stop
    note("words in flight over stop and start");
    words.delete();
    for (int s = 253; s < STEPS; s++) begin
        image.route(s, DEST_LINK, s % TILES);
        epc_program::sched_command(words, s, image.schedule[s]);
    end
    for (int s = 0; s < 2; s++) begin
        image.route(s, DEST_LINK, 5 + s);
        epc_program::sched_command(words, s, image.schedule[s]);
    end
    load_words(words);
    link_ready_mode = READY_ALWAYS;
    add_run_words(2 * 2 - 2);
    run_clocks(2);

    // The word of slot 253 waits in the output register: valid stays low while stopped
    if (!model.out_full)
        fail("link: model holds no word at the stop");
    valid_seen = 1'b0;
    repeat (40) begin
        @(posedge clk);
        if (link_out_valid !== 1'b0)
            valid_seen = 1'b1;
    end
    if (valid_seen)
        fail("link_out_valid rose while the cluster was stopped");
    add_run_words(2);
    run_clocks(1);

    // Ready held low through a run: one word kept, the rest dropped with overflow
    note("ready low through a run");
    link_ready_mode = READY_LOW;
    model.set_out_blocked(1'b1);
    add_run_words(2);
    run_clocks(1, 1'b0);
    check_run_end();
    ring_expect_read(RING_FLAGS, 16'h0004, 16'h000F);
    link_ready_mode = READY_ALWAYS;
    model.set_out_blocked(1'b0);
    clear_flags(16'h0004);
    add_run_words(2);
    run_clocks(1);

    // No input word at all: no underrun; then one word and empty pops after it: underrun
    note("missing input words");
    run_clocks(1);
    ring_expect_read(RING_FLAGS, 16'h0000, 16'h000F);
    add_run_words(1);
    run_clocks(1);
    ring_expect_read(RING_FLAGS, 16'h0008, 16'h000F);
    clear_flags(16'h0008);

    // Words while stopped without load are counted and dropped
    note("words discarded while stopped");
    for (int i = 0; i < 5; i++) begin
        link_push($urandom);
        model.discard_word();
    end
    link_wait_idle();
    wait_clk(4);
    check_registers();
    reg_write(RING_DISCARD, 16'h0000);
    model.discard = '0;
    ring_expect_read(RING_DISCARD, 16'h0000);

    // Load words are no discards; the run after it still takes its words
    words.delete();
    epc_program::sched_command(words, 253, image.schedule[253]);
    load_words(words);
    add_run_words(2);
    run_clocks(1);
    check_registers();
endtask

// Start and stop from the chip controller
task automatic test_control();
    epc_program image;
    bit [15:0]  status;

    image = small_program(16);
    load_program(image);
    link_ready_mode = READY_RANDOM;

    // Stop alone while stopped does nothing
    ctl_stop_pulse();
    wait_clk(4);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h0023);

    // Start and stop in one cycle: exactly one emulated clock
    note("start and stop together");
    run_clocks(1);
    check_registers();

    // Start while loading is refused with its flag
    note("start while load_enable is set");
    set_load_enable(1'b1);
    ctl_start_pulse();
    model.start_refused = 1'b1;
    wait_clk(20);
    ring_expect_read(RING_STATUS, 16'h0000, 16'h0001);
    set_load_enable(1'b0);
    check_registers();
    clear_flags(16'h0001);

    // Start while running is ignored; load_enable cannot be set while running
    note("start while running, load_enable while running");
    model.start();
    model.run_clocks(4);
    ctl_start_pulse();
    start_cycle = pulse_cycle;
    wait_clk(40);
    ring_expect_read(RING_STATUS, 16'h0001, 16'h0021);
    ctl_start_pulse();
    begin
        bit error;
        ring_write(RING_CONTROL, 16'h0001, error);
        if (error)
            fail("CONTROL write while running gave an error response");
    end
    ring_expect_read(RING_CONTROL, 16'h0000, 16'h0001);
    ring_expect_read(RING_FLAGS, 16'h0020, 16'h0021);
    clear_flags(16'h0020);
    wait_until_cycle(start_cycle + 3 * STEPS + STEPS / 4);
    ctl_stop_pulse();
    ring_expect_read(RING_STATUS, 16'h0021, 16'h0021);
    ctl_start_pulse();

    // Start while the last emulated clock drains: fetched to its end, not yet executed
    note("start while the pipeline drains");
    wait_until_cycle(start_cycle + 4 * STEPS + 2);
    ctl_start_pulse();
    if (pulse_cycle < start_cycle + 4 * STEPS + 2 || pulse_cycle > start_cycle + 4 * STEPS + 6)
        fail($sformatf("control: drain start pulse at cycle %0d of the run, expected %0d to %0d",
                       pulse_cycle - start_cycle, 4 * STEPS + 2, 4 * STEPS + 6));
    model.start_refused = 1'b1;
    wait_until_cycle(start_cycle + 4 * STEPS + 24);
    check_run_end();
    check_registers();
    clear_flags(16'h0001);
endtask

// Net and state stores: every net address of every lane written by a result and by a receive,
// each time with the complement of what it held, then read back by every lane. The writes also
// go to the state store, and the checks carry two flags through state addresses 2 to 56, each
// flag from one address to the next and past a step that writes another: a pass flag that
// must stay 1 and a mismatch flag that must stay 0. The two swap addresses between the phases,
// so each of addresses 2 to 44 holds a 1 and a 0. Phase 2 checks until the flags are sent,
// and the sends end before slot 254, which the crossbar takes first after a core reset.

localparam int STORE_HALF        = NETS / 2;
localparam int STORE_PHASE_1     = 12;
localparam int STORE_CHECK_1     = STORE_PHASE_1 + STORE_HALF;
localparam int STORE_FOLDS       = (NETS + 2) / 3;
localparam int STORE_PHASE_2     = STORE_CHECK_1 + STORE_FOLDS;
localparam int STORE_CHECK_2     = STORE_PHASE_2 + STORE_HALF;
localparam int STORE_SEND        = STEPS - 2 - 2 * TILES;
localparam int STORE_CHECKS_2    = STORE_SEND - STORE_CHECK_2;
localparam int STORE_TOGGLE      = 63;
localparam int STORE_TOGGLE_SEEN = 1;

function automatic bit store_pattern(input int net);
    return ^7'(net);
endfunction

// Net written and net received by a lane in a write step of one phase
function automatic int store_written(input int phase, input int k, input int lane);
    return (phase == 1 ? 0 : STORE_HALF) + (k + lane) % STORE_HALF;
endfunction

function automatic int store_received(input int phase, input int k, input int lane);
    return (phase == 1 ? STORE_HALF : 0) + (k + lane) % STORE_HALF;
endfunction

// Value of a net that a check expects after phase 1 or 2
function automatic bit store_expected(input int phase, input int net);
    return store_pattern(net) ^ ((net >= STORE_HALF) == (phase == 1));
endfunction

// Check j of either phase writes state 2 + j and reads the flag that check j - 2 wrote. The
// first two checks of phase 1 read the toggle check instead, and the first two of phase 2 the
// last two flags of phase 1.
function automatic int store_flag_written(input int j);
    return 2 + j;
endfunction

function automatic int store_flag_read(input int phase, input int j);
    if (j >= 2)
        return store_flag_written(j - 2);
    return (phase == 1) ? STORE_TOGGLE_SEEN : store_flag_written(STORE_FOLDS - 2 + j);
endfunction

// The pass flag takes the even checks of phase 1 and the odd ones of phase 2
function automatic bit store_pass_flag(input int phase, input int j);
    return (j % 2 == 0) == (phase == 1);
endfunction

// A write step also writes its state address, except the toggle, its copy and, in phase 2,
// the flags that phase 1 hands on
function automatic bit store_state_free(input int phase, input int state);
    return state != STORE_TOGGLE && state != STORE_TOGGLE_SEEN
           && !(phase == 2 && state >= store_flag_written(STORE_FOLDS - 2)
                && state <= store_flag_written(STORE_FOLDS - 1));
endfunction

function automatic lane_instr_t store_write_step(input int phase, input int k, input int lane);
    lane_instr_t word;
    int          written;
    int          received;
    written    = store_written(phase, k, lane);
    received   = store_received(phase, k, lane);
    word       = '0;
    word.wr    = 1'b1;
    word.st    = store_state_free(phase, written % STATES);
    word.dst   = 7'(written);
    word.truth = store_pattern(written) ? 16'hFFFF : 16'h0000;
    word.rx    = 1'b1;
    word.xsel  = 5'(received);
    word.rxb   = 2'(received >> 5);
    return word;
endfunction

// Fold three nets into one of the flags. Phase 2 reads each net one step earlier than phase 1,
// so a net that copies every result differs from what it should hold in one of the phases.
function automatic lane_instr_t store_check_step(input int phase, input int j, input int lane);
    lane_instr_t word;
    int          net [3];
    bit          expected [4];
    bit          pass;
    bit          match;
    for (int m = 0; m < 3; m++) begin
        net[m]      = (3 * (j + phase) + m + 5 * lane) % NETS;
        expected[m] = store_expected(phase, net[m]);
    end
    pass        = store_pass_flag(phase, j);
    expected[3] = pass && !(phase == 1 && j < 2);
    word       = '0;
    word.src_a = 7'(net[0]);
    word.src_b = 7'(net[1]);
    word.src_c = 7'(net[2]);
    word.ld    = 1'b1;
    word.src_d = 7'(store_flag_read(phase, j));
    word.st    = 1'b1;
    word.dst   = 7'(store_flag_written(j));
    for (int i = 0; i < 16; i++) begin
        match = (i[0] == expected[0]) && (i[1] == expected[1]) && (i[2] == expected[2])
                && (i[3] == expected[3]);
        word.truth[i] = pass ? match : !match;
    end
    return word;
endfunction

function automatic lane_instr_t lane_state_op(input int source, input int target, input bit [15:0] truth);
    lane_instr_t word;
    word       = '0;
    word.ld    = 1'b1;
    word.src_d = 7'(source);
    word.st    = 1'b1;
    word.dst   = 7'(target);
    word.truth = truth;
    return word;
endfunction

// Steps 0 and 255 toggle state 63, so it is 1 at every start, and step 1 copies it to state 1
// for the first checks. A lane that executes while stopped or in reset flips it once more.
// Step 2 takes the word that tile 0 sent at step 254 into net 127, which step 4 sends on the
// link before phase 2 writes it again: after a stop that word is flagged, after a core reset it
// is not. Steps 5 to 11 send the state addresses that no flag passes, as phase 2 of the clock
// before left them.
localparam int STORE_HELD [7] = '{0, 57, 58, 59, 60, 61, 62};

function automatic epc_program stores_program();
    epc_program  image;
    lane_instr_t word;
    image = new();
    for (int s = 0; s < STEPS; s++)
        for (int l = 0; l < LANES; l++) begin
            word = '0;
            if (s == 0 || s == STEPS - 1)
                word = lane_state_op(STORE_TOGGLE, STORE_TOGGLE, 16'h00FF);
            else if (s == 1)
                word = lane_state_op(STORE_TOGGLE, STORE_TOGGLE_SEEN, 16'hFF00);
            else if (s == 2) begin
                word      = lane_state_op(0, STORE_TOGGLE, 16'h0000);
                word.rx   = 1'b1;
                word.xsel = 5'd31;
                word.rxb  = 2'd3;
            end else if (s == 4) begin
                word = lane_send(l, 16'hAAAA, NETS - 1);
            end else if (s >= 5 && s < 12) begin
                word      = lane_state_op(STORE_HELD[s - 5], 0, 16'hFF00);
                word.st   = 1'b0;
                word.xo   = 1'b1;
                word.xsel = 5'(l);
            end else if (s >= STORE_PHASE_1 && s < STORE_CHECK_1)
                word = store_write_step(1, s - STORE_PHASE_1, l);
            else if (s >= STORE_CHECK_1 && s < STORE_PHASE_2)
                word = store_check_step(1, s - STORE_CHECK_1, l);
            else if (s >= STORE_PHASE_2 && s < STORE_CHECK_2)
                word = store_write_step(2, s - STORE_PHASE_2, l);
            else if (s >= STORE_CHECK_2 && s < STORE_SEND)
                word = store_check_step(2, s - STORE_CHECK_2, l);
            else if (s >= STORE_SEND && s < STORE_SEND + 2 * TILES) begin
                word      = lane_state_op(store_flag_written(STORE_CHECKS_2 - 1 - (s - STORE_SEND) / TILES),
                                          0, 16'hFF00);
                word.st   = 1'b0;
                word.xo   = 1'b1;
                word.xsel = 5'(l);
            end
            image.set_lane_all(s, l, word);
        end

    // Received words come from the link four steps ahead; tile t shows its flags at one slot
    for (int k = 0; k < STORE_HALF; k++)
        for (int d = 0; d < TILES; d++) begin
            image.route(STORE_PHASE_1 + k - 4, d, SOURCE_LINK);
            image.route(STORE_PHASE_2 + k - 4, d, SOURCE_LINK);
        end
    for (int t = 0; t < 2 * TILES; t++)
        image.route(STORE_SEND + t, DEST_LINK, t % TILES);
    image.route(STEPS - 2, 0, 0);
    for (int k = 4; k < 12; k++)
        image.route(k, DEST_LINK, 0);
    return image;
endfunction

// Link words of one emulated clock: each lane finds the complement of the pattern on its bit
task automatic add_store_words(input int clocks);
    bit [31:0] data;
    int        net;
    repeat (clocks)
        for (int phase = 1; phase <= 2; phase++)
            for (int k = 0; k < STORE_HALF; k++) begin
                data = $urandom;
                for (int l = 0; l < LANES; l++) begin
                    net = store_received(phase, k, l);
                    data[net % 32] = !store_pattern(net);
                end
                run_words.push_back({1'b1, data});
            end
endtask

// Every lane of every tile sends a mismatch flag of 0 and a pass flag of 1, and tile 0 shows
// whether its word of step 254 was received
function automatic void check_stores(input longint clock, input bit received);
    for (int t = 0; t < 2 * TILES; t++)
        check_intent(clock, STORE_SEND + t, 1'b1, 32'h00FF_FFFF,
                     store_pass_flag(2, STORE_CHECKS_2 - 1 - t / TILES) ? 32'h00FF_FFFF : 32'h0000_0000);
    check_intent(clock, 4, 1'b1, 32'h00FF_FFFF, received ? 32'h0000_0000 : 32'h00FF_FFFF);
    foreach (STORE_HELD[k])
        check_intent(clock, 5 + k, 1'b1, 32'h00FF_FFFF,
                     store_pattern(STATES + STORE_HELD[k]) ? 32'h00FF_FFFF : 32'h0000_0000);
endfunction

task automatic test_stores();
    longint first_clock;
    longint next_start;

    note("stores: loading the store sweep");
    load_program(stores_program());
    link_ready_mode = READY_ALWAYS;
    link_gap_max    = 0;

    // The first clock starts from unknown stores, the second from the first one's values
    note("stores: two emulated clocks");
    first_clock = model.emulated_clocks;
    add_store_words(2);
    run_clocks(2);
    check_stores(first_clock + 1, 1'b1);

    // Stops one cycle apart in length: a lane that runs while stopped flips state 63 an odd
    // number of times in one of them
    for (int gap = 0; gap < 2; gap++) begin
        next_start = start_cycle + (gap == 0 ? 2 : 1) * STEPS + 300 + gap;
        if (cycle >= next_start - 1)
            fail($sformatf("stores: the stop after cycle %0d ran past its planned end", start_cycle));
        wait_until_cycle(next_start - 1);
        note($sformatf("stores: one emulated clock after a stop of %0d cycles", 300 + gap));
        first_clock = model.emulated_clocks;
        add_store_words(1);
        run_clocks(1);
        check_stores(first_clock, 1'b1);
    end

    // Two core resets one cycle apart in length: the stores keep their values
    note("stores: two core resets while stopped");
    core_reset_assert();
    wait_clk(5);
    core_reset_release();
    wait_clk(20);
    core_reset_assert();
    wait_clk(6);
    core_reset_release();
    wait_clk(20);
    first_clock = model.emulated_clocks;
    add_store_words(1);
    run_clocks(1);
    check_stores(first_clock, 1'b0);
    check_registers();
endtask

// State hold: each lane writes state address a with its value at step 13 + a, so every
// address holds it while the others are written, and reads each one back. The value of
// address a is the parity of a, inverted in the emulated clocks whose link word has bit 0
// set, so every address holds a 1 in one clock and a 0 in the other. The checks fold into one
// flag per lane, an AND of matches when the link bit is 0 and an OR of mismatches when it is
// 1, so that a flag stuck at either value fails one of the clocks.

localparam int HOLD_LINK_SLOT = 8;
localparam int HOLD_RECEIVE   = HOLD_LINK_SLOT + 4;
localparam int HOLD_WRITE     = HOLD_RECEIVE + 1;
localparam int HOLD_FIRST     = HOLD_WRITE + STATES;
localparam int HOLD_CHECK     = HOLD_FIRST + 3;
localparam int HOLD_SEND      = HOLD_CHECK + STATES - 1;
localparam int HOLD_INVERT    = 96;
localparam int HOLD_FLAG      = 100;

function automatic bit hold_value(input int address);
    return ^6'(address);
endfunction

// Result is the address's value, inverted by the link bit in net 96
function automatic lane_instr_t hold_write(input int address);
    lane_instr_t word;
    word       = '0;
    word.src_a = 7'(HOLD_INVERT);
    word.truth = hold_value(address) ? 16'h5555 : 16'hAAAA;
    word.st    = 1'b1;
    word.dst   = 7'(address);
    return word;
endfunction

// Compare the address with its value and fold the outcome into the flag; the first check
// starts the flag
function automatic lane_instr_t hold_check(input int address, input bit first);
    lane_instr_t word;
    bit          invert;
    bit          flag;
    bit          match;
    word       = '0;
    word.src_a = 7'(HOLD_INVERT);
    word.src_b = 7'(HOLD_FLAG);
    word.src_c = 7'(HOLD_INVERT);
    word.ld    = 1'b1;
    word.src_d = 7'(address);
    word.wr    = 1'b1;
    word.dst   = 7'(HOLD_FLAG);
    for (int i = 0; i < 16; i++) begin
        invert = i[0];
        flag   = first ? !invert : i[1];
        match  = i[3] == (hold_value(address) ^ invert);
        word.truth[i] = invert ? (flag || !match) : (flag && match);
    end
    return word;
endfunction

// Address 0 is checked before it is written again, which gives address 63 a write after it.
// The step after that writes nothing, so that 65 steps, an odd number, lie between the write
// and the check of every address, and an address that flips in every step it holds shows too.
function automatic epc_program state_hold_program();
    epc_program  image;
    lane_instr_t word;
    image = new();
    for (int s = 0; s < STEPS; s++)
        for (int l = 0; l < LANES; l++) begin
            word = '0;
            if (s == HOLD_RECEIVE)
                word = lane_receive(0, HOLD_INVERT / 32);
            else if (s >= HOLD_WRITE && s < HOLD_FIRST)
                word = hold_write(s - HOLD_WRITE);
            else if (s == HOLD_FIRST)
                word = hold_check(0, 1'b1);
            else if (s == HOLD_FIRST + 1)
                word = hold_write(0);
            else if (s >= HOLD_CHECK && s < HOLD_SEND)
                word = hold_check(s - HOLD_CHECK + 1, 1'b0);
            else if (s >= HOLD_SEND && s < HOLD_SEND + TILES)
                word = lane_send(l, 16'hAAAA, HOLD_FLAG);
            image.set_lane_all(s, l, word);
        end

    // Every tile takes the link word; tile t shows its flags at slot HOLD_SEND + t
    for (int d = 0; d < TILES; d++)
        image.route(HOLD_LINK_SLOT, d, SOURCE_LINK);
    for (int t = 0; t < TILES; t++)
        image.route(HOLD_SEND + t, DEST_LINK, t);
    return image;
endfunction

task automatic test_state_hold();
    longint first_clock;
    bit     invert [2];

    note("state_hold: loading the program");
    load_program(state_hold_program());
    link_ready_mode = READY_ALWAYS;
    link_gap_max    = 0;

    invert = '{1'b0, 1'b1};
    foreach (invert[c])
        run_words.push_back({1'b1, 32'($urandom) & ~32'd1 | 32'(invert[c])});
    first_clock = model.emulated_clocks;
    note("state_hold: two emulated clocks, the second with every value inverted");
    run_clocks(2);

    // Every lane of every tile sends 1 from the AND of matches and 0 from the OR of mismatches
    for (int c = 0; c < 2; c++)
        for (int t = 0; t < TILES; t++)
            check_intent(first_clock + c, HOLD_SEND + t, 1'b1, 32'h00FF_FFFF,
                         invert[c] ? 32'h0000_0000 : 32'h00FF_FFFF);
    check_registers();
endtask
