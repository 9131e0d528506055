// Random program generator for the testbench

package epc_tb_gen_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    import epc_model_pkg::*;

    // Fills every lane of every executed step that a test leaves free with a random instruction
    // whose operands are already known in every tile it goes to. Because a scratch model starts
    // from unknown stores, a generated program is valid from any store contents.
    class epc_generator;
        epc_program image;
        epc_model   scratch;

        // Steps from executed_steps to tail_end - 1 form one block, skipped from the start;
        // only the steps outside it are loaded
        int executed_steps;
        int tail_end;
        int tail_entry;
        int tail_lane;

        bit fixed [TILES][STEPS][LANES];

        // Percentages of the optional fields
        int percent_write;
        int percent_state;
        int percent_load;
        int percent_send;
        int percent_receive;

        // Random lanes write only below this net address, so tests can keep the rest
        int net_limit;

        // Link words of the first emulated clock, in the order the schedule takes them
        bit [32:0] link_words [$];

        function new(input int executed = STEPS);
            image = new();
            foreach (fixed[t, s, l])
                fixed[t][s][l] = 1'b0;
            executed_steps  = executed;
            tail_end        = STEPS;
            tail_entry      = ENTRIES - 1;
            tail_lane       = LANES - 1;
            percent_write   = 90;
            percent_state   = 15;
            percent_load    = 15;
            percent_send    = 60;
            percent_receive = 25;
            net_limit       = NETS;
        endfunction

        function void fix(input int tile, input int step, input int lane, input lane_instr_t word);
            image.set_lane(tile, step, lane, word);
            fixed[tile][step][lane] = 1'b1;
        endfunction

        function void fix_all(input int step, input int lane, input lane_instr_t word);
            for (int t = 0; t < TILES; t++)
                fix(t, step, lane, word);
        endfunction

        // Leave every other lane of one tile and step without effect
        function void quiet(input int tile, input int step);
            for (int l = 0; l < LANES; l++)
                if (!fixed[tile][step][l])
                    fix(tile, step, l, '0);
        endfunction

        function bit is_fixed(input int step, input int lane);
            for (int t = 0; t < TILES; t++)
                if (fixed[t][step][lane])
                    return 1'b1;
            return 1'b0;
        endfunction

        static function int pick(input bit [NETS-1:0] known, input int size);
            int count;
            int chosen;
            for (int i = 0; i < 8; i++) begin
                chosen = $urandom_range(size - 1);
                if (known[chosen])
                    return chosen;
            end
            count = 0;
            for (int i = 0; i < size; i++)
                count += known[i];
            if (count == 0)
                return -1;
            chosen = $urandom_range(count - 1);
            for (int i = 0; i < size; i++)
                if (known[i]) begin
                    if (chosen == 0)
                        return i;
                    chosen--;
                end
            return -1;
        endfunction

        // Random instruction for one lane, reading only known nets and states
        function lane_instr_t random_lane(input int lane, input bit [TILES-1:0] tiles);
            lane_instr_t   word;
            bit [NETS-1:0] nets;
            bit [NETS-1:0] states;
            int            source [4];

            nets   = scratch.nets_known_in(lane, tiles);
            states = NETS'(scratch.states_known_in(lane, tiles));
            word   = '0;
            word.truth = 16'($urandom);
            for (int i = 0; i < 4; i++)
                source[i] = pick(nets, NETS);

            // No known net yet: a constant table makes the result known all the same
            if (source[0] < 0) begin
                word.truth = $urandom_range(1) ? 16'hFFFF : 16'h0000;
                for (int i = 0; i < 4; i++)
                    source[i] = $urandom_range(NETS - 1);
            end
            word.src_a = 7'(source[0]);
            word.src_b = 7'(source[1]);
            word.src_c = 7'(source[2]);
            word.src_d = 7'(source[3]);

            if (states != '0 && source[0] >= 0 && $urandom_range(99) < percent_load) begin
                word.ld    = 1'b1;
                word.src_d = 7'(pick(states, STATES));
            end
            word.dst  = 7'($urandom_range(net_limit - 1));
            word.wr   = ($urandom_range(99) < percent_write);
            word.st   = ($urandom_range(99) < percent_state);
            word.xo   = ($urandom_range(99) < percent_send);
            word.rx   = ($urandom_range(99) < percent_receive);
            word.xsel = 5'($urandom);
            word.rxb  = 2'($urandom_range(net_limit / 32 - 1));
            return word;
        endfunction

        // Tail block that keeps the unloaded steps from running; its guard lane reads false
        function void add_tail();
            block_entry_t entry;
            lane_instr_t  word;
            int           guard_step;
            if (executed_steps >= STEPS)
                return;
            if (executed_steps < 7) begin
                scratch.problem($sformatf("%0d executed steps leave no room for the guard of the rest",
                                          executed_steps));
                return;
            end
            guard_step       = executed_steps - 7;
            entry.valid      = 1'b1;
            entry.guard_step = 8'(guard_step);
            entry.first      = 8'(executed_steps);
            entry.last       = 8'(tail_end - 1);
            image.set_block_all(tail_entry, entry);
            word       = '0;
            word.guard = 1'b1;
            word.truth = 16'h0000;
            word.src_a = 7'd1;
            word.src_b = 7'd2;
            word.src_c = 7'd3;
            word.src_d = 7'd4;
            fix_all(guard_step, tail_lane, word);
        endfunction

        // Fill the free lanes step by step while the scratch model runs the first emulated clock
        function void generate_program();
            scratch = new();
            add_tail();
            scratch.backdoor_load(image);
            foreach (link_words[i])
                scratch.link_in_push(link_words[i][32], link_words[i][31:0]);
            scratch.start();
            for (int s = 0; s < STEPS; s++) begin
                if (s < executed_steps || s >= tail_end)
                    for (int l = 0; l < LANES; l++) begin
                        // One instruction for every tile, unless a test fixed the lane in some
                        if (!is_fixed(s, l)) begin
                            lane_instr_t word;
                            word = random_lane(l, '1);
                            image.set_lane_all(s, l, word);
                        end else begin
                            for (int t = 0; t < TILES; t++)
                                if (!fixed[t][s][l])
                                    image.set_lane(t, s, l, random_lane(l, TILES'(1) << t));
                        end
                        for (int t = 0; t < TILES; t++) begin
                            scratch.instr[t][s][l]          = image.instr[t][s][l];
                            scratch.row_loaded[t][s][l / 2] = 1'b1;
                        end
                    end
                scratch.run_steps(1);
            end
        endfunction
    endclass

endpackage
