// Cluster reference model

package epc_model_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TILES   = 8;
    localparam int LANES   = 24;
    localparam int MACROS  = LANES / 2;
    localparam int STEPS   = 256;
    localparam int ENTRIES = 16;
    localparam int NETS    = 128;
    localparam int STATES  = 64;

    localparam int SOURCE_LINK = 8;
    localparam int DEST_LINK   = 8;

    // Load command opcodes
    localparam bit [3:0] OP_INSTR = 4'd1;
    localparam bit [3:0] OP_BLOCK = 4'd2;
    localparam bit [3:0] OP_SCHED = 4'd3;
    localparam bit [3:0] TILE_ALL = 4'd15;

    // Lane instruction, most significant field first
    typedef struct packed {
        bit       guard;
        bit [1:0] rxb;
        bit [4:0] xsel;
        bit       rx;
        bit       xo;
        bit       ld;
        bit       st;
        bit       wr;
        bit [6:0] dst;
        bit [15:0] truth;
        bit [6:0] src_d;
        bit [6:0] src_c;
        bit [6:0] src_b;
        bit [6:0] src_a;
    } lane_instr_t;

    typedef struct packed {
        bit       valid;
        bit [7:0] guard_step;
        bit [7:0] first;
        bit [7:0] last;
    } block_entry_t;

    // Word expected on link_out; data bits outside known are not compared
    typedef struct {
        bit        flag;
        bit [31:0] data;
        bit [31:0] known;
        int        slot;
        longint    clock;
        longint    exec_cycle;
    } link_word_t;

    typedef struct {
        longint   apply_at;
        int       tile;
        bit [7:0] step;
        bit       value;
    } guard_report_t;

    function automatic bit [3:0] schedule_source(input bit [35:0] row, input int destination);
        return row[4*destination +: 4];
    endfunction

    function automatic bit [31:0] block_payload(input block_entry_t entry);
        return {7'd0, entry.valid, entry.guard_step, entry.first, entry.last};
    endfunction

    // Program as loaded over the link
    class epc_program;
        bit [63:0]    instr [TILES][STEPS][LANES];
        bit           row_set [TILES][STEPS][MACROS];
        block_entry_t blocks [TILES][ENTRIES];
        bit [35:0]    schedule [STEPS];
        bit [32:0]    link_words [$];

        function new();
            foreach (instr[t, s, l])
                instr[t][s][l] = '0;
            foreach (row_set[t, s, m])
                row_set[t][s][m] = 1'b0;
            foreach (blocks[t, e])
                blocks[t][e] = '0;
            foreach (schedule[s])
                schedule[s] = {9{4'hF}};
        endfunction

        function void set_lane(input int tile, input int step, input int lane, input bit [63:0] word);
            instr[tile][step][lane]       = word;
            row_set[tile][step][lane / 2] = 1'b1;
        endfunction

        function void set_lane_all(input int step, input int lane, input bit [63:0] word);
            for (int t = 0; t < TILES; t++)
                set_lane(t, step, lane, word);
        endfunction

        function void set_block_all(input int entry, input block_entry_t value);
            for (int t = 0; t < TILES; t++)
                blocks[t][entry] = value;
        endfunction

        function void route(input int step, input int destination, input int source);
            schedule[step][4*destination +: 4] = 4'(source);
        endfunction

        function bit [127:0] macro_row(input int tile, input int step, input int macro_index);
            return {instr[tile][step][2*macro_index + 1], instr[tile][step][2*macro_index]};
        endfunction

        function int pops_per_clock();
            int count;
            count = 0;
            for (int s = 0; s < STEPS; s++) begin
                bit pops;
                pops = 1'b0;
                for (int d = 0; d <= DEST_LINK; d++)
                    if (schedule_source(schedule[s], d) == SOURCE_LINK)
                        pops = 1'b1;
                count += pops;
            end
            return count;
        endfunction

        // Append one framed command with its check word
        static function void frame(ref bit [31:0] words[$], input bit [3:0] opcode, input bit [3:0] tile,
                                   input bit [3:0] index, input bit [7:0] address,
                                   input bit [31:0] payload[$]);
            bit [31:0] header;
            bit [31:0] check;
            header = {opcode, 4'(payload.size()), tile, index, 8'd0, address};
            check  = header;
            words.push_back(header);
            foreach (payload[i]) begin
                words.push_back(payload[i]);
                check ^= payload[i];
            end
            words.push_back(check);
        endfunction

        static function void instr_command(ref bit [31:0] words[$], input bit [3:0] tile,
                                           input int macro_index, input int step, input bit [127:0] row);
            bit [31:0] payload[$];
            for (int i = 0; i < 4; i++)
                payload.push_back(row[32*i +: 32]);
            frame(words, OP_INSTR, tile, 4'(macro_index), 8'(step), payload);
        endfunction

        static function void block_command(ref bit [31:0] words[$], input bit [3:0] tile, input int entry,
                                           input block_entry_t value);
            bit [31:0] payload[$];
            payload.push_back(block_payload(value));
            frame(words, OP_BLOCK, tile, 4'(entry), 8'd0, payload);
        endfunction

        static function void sched_command(ref bit [31:0] words[$], input int step, input bit [35:0] row);
            bit [31:0] payload[$];
            payload.push_back(row[31:0]);
            payload.push_back({28'd0, row[35:32]});
            frame(words, OP_SCHED, 4'd0, 4'd0, 8'(step), payload);
        endfunction

        // Build the command stream; rows equal in every tile go out once, to tile 15
        function void commands(ref bit [31:0] words[$], input bit with_schedule = 1'b1,
                               input bit with_blocks = 1'b1);
            if (with_schedule)
                for (int s = 0; s < STEPS; s++)
                    sched_command(words, s, schedule[s]);

            if (with_blocks)
                for (int e = 0; e < ENTRIES; e++) begin
                    bit same;
                    same = 1'b1;
                    for (int t = 1; t < TILES; t++)
                        if (blocks[t][e] != blocks[0][e])
                            same = 1'b0;
                    if (same)
                        block_command(words, TILE_ALL, e, blocks[0][e]);
                    else
                        for (int t = 0; t < TILES; t++)
                            block_command(words, 4'(t), e, blocks[t][e]);
                end

            for (int s = 0; s < STEPS; s++)
                for (int m = 0; m < MACROS; m++) begin
                    bit same;
                    same = 1'b1;
                    for (int t = 0; t < TILES; t++)
                        if (!row_set[t][s][m] || macro_row(t, s, m) != macro_row(0, s, m))
                            same = 1'b0;
                    if (same)
                        instr_command(words, TILE_ALL, m, s, macro_row(0, s, m));
                    else
                        for (int t = 0; t < TILES; t++)
                            if (row_set[t][s][m])
                                instr_command(words, 4'(t), m, s, macro_row(t, s, m));
                end
        endfunction
    endclass

    // Step-level model of the cluster as seen at its ports
    class epc_model;

        // Program, unknown until loaded
        bit [63:0]    instr [TILES][STEPS][LANES];
        bit           row_loaded [TILES][STEPS][MACROS];
        block_entry_t blocks [TILES][ENTRIES];
        bit           block_loaded [TILES][ENTRIES];
        bit [35:0]    schedule [STEPS];
        bit           schedule_loaded [STEPS];

        // Lane stores with their known masks
        bit [NETS-1:0]   net_value [TILES][LANES];
        bit [NETS-1:0]   net_known [TILES][LANES];
        bit [STATES-1:0] state_value [TILES][LANES];
        bit [STATES-1:0] state_known [TILES][LANES];

        // Lane output flops
        bit       out_bit [TILES][LANES];
        bit       out_bit_known [TILES][LANES];
        bit       out_xo [TILES][LANES];
        bit [4:0] out_xsel [TILES][LANES];
        bit       out_known [TILES];

        // Exchange pipeline, advanced by execution cycles only
        bit        out_flag [TILES];
        bit        send_flag [TILES];
        bit [31:0] send_word [TILES];
        bit [31:0] send_known [TILES];
        bit        recv_flag [TILES];
        bit [31:0] recv_word [TILES];
        bit [31:0] recv_known [TILES];
        bit        xbar_flag [TILES];
        bit [31:0] xbar_word [TILES];
        bit [31:0] xbar_known [TILES];
        bit [7:0]  out_slot;
        bit [7:0]  send_slot;

        // Block state
        bit            guard [TILES][ENTRIES];
        bit            decision [TILES][ENTRIES];
        guard_report_t guard_reports [$];

        // Link
        bit [32:0]  link_in [$];
        bit         link_arrived;
        bit         out_full;
        link_word_t out_held;
        bit         out_blocked;
        link_word_t expected [$];
        link_word_t history [$];

        // Loader
        bit        load_enable;
        bit        incomplete;
        bit [31:0] command_header;
        bit [31:0] command_payload [$];

        // Run
        int     step;
        bit     running;
        longint cycles;
        longint emulated_clocks;
        longint executed_steps [TILES];

        // Registers
        bit [15:0] discard;
        bit [15:0] guard_miss;
        bit        start_refused;
        bit        load_error;
        bit        link_overflow;
        bit        link_underrun;

        // Faults of the test itself (a program that the model cannot predict)
        string problems [$];

        function new();
            foreach (instr[t, s, l])
                instr[t][s][l] = '0;
            foreach (row_loaded[t, s, m])
                row_loaded[t][s][m] = 1'b0;
            foreach (blocks[t, e]) begin
                blocks[t][e]       = '0;
                block_loaded[t][e] = 1'b0;
                guard[t][e]        = 1'b1;
                decision[t][e]     = 1'b1;
            end
            foreach (schedule[s]) begin
                schedule[s]        = '0;
                schedule_loaded[s] = 1'b0;
            end
            forget_stores();
            core_reset();
            foreach (executed_steps[t])
                executed_steps[t] = 0;
        endfunction

        // Store contents and lane output data have no reset
        function void forget_stores();
            for (int t = 0; t < TILES; t++) begin
                out_known[t] = 1'b0;
                for (int l = 0; l < LANES; l++) begin
                    net_value[t][l]     = '0;
                    net_known[t][l]     = '0;
                    state_value[t][l]   = '0;
                    state_known[t][l]   = '0;
                    out_bit[t][l]       = 1'b0;
                    out_bit_known[t][l] = 1'b0;
                    out_xo[t][l]        = 1'b0;
                    out_xsel[t][l]      = '0;
                end
            end
        endfunction

        // Core reset: control state, pipelines, flags and counters; program kept
        function void core_reset();
            for (int t = 0; t < TILES; t++) begin
                out_flag[t]   = 1'b0;
                send_flag[t]  = 1'b0;
                send_word[t]  = '0;
                send_known[t] = '0;
                recv_flag[t]  = 1'b0;
                recv_word[t]  = '0;
                recv_known[t] = '0;
                xbar_flag[t]  = 1'b0;
                xbar_word[t]  = '0;
                xbar_known[t] = '0;
            end

            // The crossbar's first load cycle is for slot 254, from cleared send registers
            out_slot  = 8'd255;
            send_slot = 8'd254;

            guard_reports.delete();
            link_in.delete();
            link_arrived = 1'b0;
            out_full     = 1'b0;
            out_blocked  = 1'b0;
            expected.delete();
            load_enable  = 1'b0;
            incomplete   = 1'b0;
            command_payload.delete();
            step            = 0;
            running         = 1'b0;
            cycles          = 0;
            emulated_clocks = 0;
            discard         = '0;
            guard_miss      = '0;
            start_refused   = 1'b0;
            load_error      = 1'b0;
            link_overflow   = 1'b0;
            link_underrun   = 1'b0;
        endfunction

        function void problem(input string text);
            problems.push_back(text);
        endfunction

        function bit [15:0] flags();
            return {12'd0, link_underrun, link_overflow, load_error, start_refused};
        endfunction

        function void clear_flags(input bit [15:0] mask);
            if (mask[0]) start_refused = 1'b0;
            if (mask[1]) load_error    = 1'b0;
            if (mask[2]) link_overflow = 1'b0;
            if (mask[3]) link_underrun = 1'b0;
        endfunction

        // Loader

        function void set_load_enable(input bit value);
            if (!value && incomplete) begin
                incomplete = 1'b0;
                command_payload.delete();
            end
            load_enable = value;
        endfunction

        function bit header_ok(input bit [31:0] header);
            bit [3:0] opcode;
            bit [3:0] count;
            bit [3:0] tile;
            bit [3:0] index;
            opcode = header[31:28];
            count  = header[27:24];
            tile   = header[23:20];
            index  = header[19:16];
            case (opcode)
                OP_INSTR: return count == 4 && (tile < TILES || tile == TILE_ALL) && index < MACROS;
                OP_BLOCK: return count == 1 && (tile < TILES || tile == TILE_ALL);
                OP_SCHED: return count == 2 && tile == 0 && index == 0;
                default:  return 1'b0;
            endcase
        endfunction

        function void apply_command();
            bit [3:0] opcode;
            bit [3:0] tile;
            bit [3:0] index;
            bit [7:0] address;
            opcode  = command_header[31:28];
            tile    = command_header[23:20];
            index   = command_header[19:16];
            address = command_header[7:0];
            for (int t = 0; t < TILES; t++) begin
                if (opcode == OP_SCHED || !(tile == TILE_ALL || tile == t))
                    continue;
                if (opcode == OP_INSTR) begin
                    instr[t][address][2*index]     = {command_payload[1], command_payload[0]};
                    instr[t][address][2*index + 1] = {command_payload[3], command_payload[2]};
                    row_loaded[t][address][index]  = 1'b1;
                end else begin
                    blocks[t][index]       = command_payload[0][24:0];
                    block_loaded[t][index] = 1'b1;
                end
            end
            if (opcode == OP_SCHED) begin
                schedule[address]        = {command_payload[1][3:0], command_payload[0]};
                schedule_loaded[address] = 1'b1;
            end
        endfunction

        function void loader_word(input bit [31:0] word);
            if (!load_enable) begin
                problem("loader word sent with load_enable clear");
                return;
            end
            if (!incomplete) begin
                if (header_ok(word)) begin
                    command_header = word;
                    command_payload.delete();
                    incomplete = 1'b1;
                end else begin
                    load_error = 1'b1;
                end
            end else if (command_payload.size() < int'(command_header[27:24])) begin
                command_payload.push_back(word);
            end else begin
                bit [31:0] check;
                check = command_header;
                foreach (command_payload[i])
                    check ^= command_payload[i];
                if (check == word)
                    apply_command();
                else
                    load_error = 1'b1;
                incomplete = 1'b0;
                command_payload.delete();
            end
        endfunction

        function void discard_word();
            if (discard != 16'hFFFF)
                discard++;
        endfunction

        // Link input word taken into the FIFO while running; words of a run reach the FIFO
        // before its first pop, so each one arms the underrun flag from the start of the run
        function void link_in_push(input bit flag, input bit [31:0] data);
            link_in.push_back({flag, data});
            link_arrived = 1'b1;
        endfunction

        // Run control

        function bit start_allowed();
            return !running && !load_enable && !incomplete;
        endfunction

        // Accepted ctl_start: every guard and decision set, underrun armed again
        function void start();
            for (int t = 0; t < TILES; t++)
                for (int e = 0; e < ENTRIES; e++) begin
                    guard[t][e]    = 1'b1;
                    decision[t][e] = 1'b1;
                    if (!block_loaded[t][e])
                        problem($sformatf("start with block entry %0d of tile %0d never loaded", e, t));
                end
            guard_reports.delete();
            link_arrived = 1'b0;
            step         = 0;
            running      = 1'b1;
            if (out_full && !out_blocked) begin
                expected.push_back(out_held);
                out_full = 1'b0;
            end
        endfunction

        // Link output register loses nothing while ready is high
        function void set_out_blocked(input bit value);
            out_blocked = value;
            if (!value && out_full) begin
                expected.push_back(out_held);
                out_full = 1'b0;
            end
        endfunction

        function void link_out_load(input link_word_t word);
            history.push_back(word);
            if (out_full) begin
                link_overflow = 1'b1;
            end else if (out_blocked) begin
                out_full = 1'b1;
                out_held = word;
            end else begin
                expected.push_back(word);
            end
        endfunction

        // One lane: four operands, one truth table bit, with unknown operands followed
        function void evaluate(input int tile, input int lane, input lane_instr_t word,
                               output bit result, output bit result_known);
            bit [3:0]  value;
            bit [3:0]  known;
            bit [15:0] consistent;
            bit [15:0] hits;
            value[0] = net_value[tile][lane][word.src_a];
            known[0] = net_known[tile][lane][word.src_a];
            value[1] = net_value[tile][lane][word.src_b];
            known[1] = net_known[tile][lane][word.src_b];
            value[2] = net_value[tile][lane][word.src_c];
            known[2] = net_known[tile][lane][word.src_c];
            if (word.ld) begin
                value[3] = state_value[tile][lane][word.src_d[5:0]];
                known[3] = state_known[tile][lane][word.src_d[5:0]];
            end else begin
                value[3] = net_value[tile][lane][word.src_d];
                known[3] = net_known[tile][lane][word.src_d];
            end
            for (int i = 0; i < 16; i++) begin
                bit [3:0] index;
                index         = 4'(i);
                consistent[i] = (((index ^ value) & known) == 4'd0);
            end
            hits = word.truth & consistent;
            if (hits == 16'd0) begin
                result       = 1'b0;
                result_known = 1'b1;
            end else if (hits == consistent) begin
                result       = 1'b1;
                result_known = 1'b1;
            end else begin
                result       = 1'b0;
                result_known = 1'b0;
            end
        endfunction

        // Fetch stage of the current step in one tile; returns whether it executes
        function bit fetch_decision(input int tile);
            bit skip;
            bit missed;

            while (guard_reports.size() > 0 && guard_reports[0].apply_at <= cycles) begin
                guard_report_t report;
                report = guard_reports.pop_front();
                for (int e = 0; e < ENTRIES; e++)
                    if (blocks[report.tile][e].valid && blocks[report.tile][e].guard_step == report.step)
                        guard[report.tile][e] = report.value;
            end

            skip = 1'b0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (!blocks[tile][e].valid)
                    continue;
                if (blocks[tile][e].first == step)
                    decision[tile][e] = guard[tile][e];
                if (blocks[tile][e].first <= step && step <= blocks[tile][e].last && !decision[tile][e])
                    skip = 1'b1;
            end

            missed = 1'b0;
            for (int e = 0; e < ENTRIES; e++)
                if (blocks[tile][e].valid && blocks[tile][e].guard_step == step && skip) begin
                    guard[tile][e] = 1'b1;
                    missed         = 1'b1;
                end
            if (missed && guard_miss != 16'hFFFF)
                guard_miss++;
            return !skip;
        endfunction

        // One execution cycle of the running cluster
        function void execute_cycle();
            bit          active [TILES];
            bit          result [TILES][LANES];
            bit          result_known [TILES][LANES];
            bit          popped;
            bit [32:0]   link_word;
            bit [35:0]   row;

            // Fetch decisions of every tile
            for (int t = 0; t < TILES; t++)
                active[t] = fetch_decision(t);

            // Lanes of executing tiles
            for (int t = 0; t < TILES; t++) begin
                bit guard_seen;
                bit guard_or;
                bit guard_known;
                if (!active[t])
                    continue;
                executed_steps[t]++;
                guard_seen  = 1'b0;
                guard_or    = 1'b0;
                guard_known = 1'b1;
                for (int l = 0; l < LANES; l++) begin
                    lane_instr_t word;
                    if (!row_loaded[t][step][l / 2])
                        problem($sformatf("tile %0d executes step %0d, macro %0d never loaded", t, step, l / 2));
                    word = instr[t][step][l];
                    evaluate(t, l, word, result[t][l], result_known[t][l]);
                    if (word.guard) begin
                        guard_seen = 1'b1;
                        if (result_known[t][l] && result[t][l])
                            guard_or = 1'b1;
                        else if (!result_known[t][l])
                            guard_known = 1'b0;
                    end
                end
                if (guard_seen) begin
                    guard_report_t report;
                    if (!guard_known && !guard_or)
                        problem($sformatf("guard of tile %0d at step %0d is not predictable", t, step));
                    report.apply_at = cycles + 7;
                    report.tile     = t;
                    report.step     = 8'(step);
                    report.value    = guard_or;
                    guard_reports.push_back(report);
                end
            end

            // Crossbar, link input and link output for the slot in the send registers
            popped    = 1'b0;
            link_word = '0;
            if (!schedule_loaded[send_slot])
                problem($sformatf("schedule row %0d used but never loaded", send_slot));
            row = schedule[send_slot];
            for (int d = 0; d <= DEST_LINK; d++)
                if (schedule_source(row, d) == SOURCE_LINK)
                    popped = 1'b1;
            if (popped) begin
                if (link_in.size() > 0) begin
                    link_word = link_in.pop_front();
                end else if (link_arrived) begin
                    link_underrun = 1'b1;
                end
            end

            // Receive registers take the crossbar of the previous cycle
            for (int t = 0; t < TILES; t++) begin
                bit        store_flag;
                bit [31:0] store_word;
                bit [31:0] store_known;
                store_flag  = recv_flag[t];
                store_word  = recv_word[t];
                store_known = recv_known[t];
                recv_flag[t]  = xbar_flag[t];
                recv_word[t]  = xbar_word[t];
                recv_known[t] = xbar_known[t];

                // Store writes of the executing step, the result over a received bit
                if (active[t])
                    for (int l = 0; l < LANES; l++) begin
                        lane_instr_t word;
                        word = instr[t][step][l];
                        if (word.rx && store_flag) begin
                            net_value[t][l][{word.rxb, word.xsel}] = store_word[word.xsel];
                            net_known[t][l][{word.rxb, word.xsel}] = store_known[word.xsel];
                        end
                        if (word.wr) begin
                            net_value[t][l][word.dst] = result[t][l];
                            net_known[t][l][word.dst] = result_known[t][l];
                        end
                        if (word.st) begin
                            state_value[t][l][word.dst[5:0]] = result[t][l];
                            state_known[t][l][word.dst[5:0]] = result_known[t][l];
                        end
                    end
            end

            // Crossbar registers from the send registers
            begin
                link_word_t out_word;
                bit         has_out;
                has_out = 1'b0;
                for (int d = 0; d <= DEST_LINK; d++) begin
                    bit [3:0]  source;
                    bit        flag;
                    bit [31:0] data;
                    bit [31:0] known;
                    source = schedule_source(row, d);
                    if (source < TILES) begin
                        flag  = send_flag[source];
                        data  = send_word[source];
                        known = send_known[source];
                    end else if (source == SOURCE_LINK) begin
                        flag  = link_word[32];
                        data  = link_word[31:0];
                        known = '1;
                    end else begin
                        flag  = 1'b0;
                        data  = '0;
                        known = '1;
                    end
                    if (d < TILES) begin
                        xbar_flag[d]  = flag;
                        xbar_word[d]  = data;
                        xbar_known[d] = known;
                    end else if (source <= SOURCE_LINK) begin
                        out_word.flag       = flag;
                        out_word.data       = data;
                        out_word.known      = (source < TILES && !flag) ? 32'd0 : known;
                        out_word.slot       = send_slot;
                        out_word.clock      = send_slot > step ? emulated_clocks - 1 : emulated_clocks;
                        out_word.exec_cycle = cycles;
                        has_out             = 1'b1;
                    end
                end
                if (has_out)
                    link_out_load(out_word);
            end

            // Send registers from the lane output flops
            for (int t = 0; t < TILES; t++) begin
                bit [31:0] ones;
                bit [31:0] unknown;
                ones    = '0;
                unknown = '0;
                for (int l = 0; l < LANES; l++) begin
                    if (!out_known[t]) begin
                        unknown = '1;
                    end else if (out_xo[t][l]) begin
                        if (!out_bit_known[t][l])
                            unknown[out_xsel[t][l]] = 1'b1;
                        else if (out_bit[t][l])
                            ones[out_xsel[t][l]] = 1'b1;
                    end
                end
                send_flag[t]  = out_flag[t];
                send_word[t]  = ones;
                send_known[t] = ones | ~unknown;
            end
            send_slot = out_slot;

            // Lane output flops load only for an executed step
            for (int t = 0; t < TILES; t++) begin
                out_flag[t] = active[t];
                if (!active[t])
                    continue;
                out_known[t] = 1'b1;
                for (int l = 0; l < LANES; l++) begin
                    lane_instr_t word;
                    word = instr[t][step][l];
                    out_bit[t][l]       = result[t][l];
                    out_bit_known[t][l] = result_known[t][l];
                    out_xo[t][l]        = word.xo;
                    out_xsel[t][l]      = word.xsel;
                end
            end
            out_slot = 8'(step);

            cycles++;
            if (step == STEPS - 1) begin
                step = 0;
                emulated_clocks++;
            end else begin
                step++;
            end
        endfunction

        function void run_steps(input int count);
            if (!running)
                problem("model run while stopped");
            repeat (count)
                execute_cycle();
        endfunction

        // Run to the end of the current emulated clock and stop there
        function void run_clocks(input int clocks);
            run_steps(clocks * STEPS - step);
            stop();
        endfunction

        // A word loaded in the last execution cycle waits in the register for the next start
        function void stop();
            running = 1'b0;
            if (!out_full && expected.size() > 0 && expected[expected.size() - 1].exec_cycle == cycles - 1) begin
                out_held = expected.pop_back();
                out_full = 1'b1;
            end
        endfunction

        // Known part of one lane's nets over a set of tiles
        function bit [NETS-1:0] nets_known_in(input int lane, input bit [TILES-1:0] tiles);
            bit [NETS-1:0] known;
            known = '1;
            for (int t = 0; t < TILES; t++)
                if (tiles[t])
                    known &= net_known[t][lane];
            return known;
        endfunction

        function bit [STATES-1:0] states_known_in(input int lane, input bit [TILES-1:0] tiles);
            bit [STATES-1:0] known;
            known = '1;
            for (int t = 0; t < TILES; t++)
                if (tiles[t])
                    known &= state_known[t][lane];
            return known;
        endfunction

        // Load a program directly, as the loader would
        function void backdoor_load(input epc_program image);
            foreach (image.instr[t, s, l])
                if (image.row_set[t][s][l / 2]) begin
                    instr[t][s][l]           = image.instr[t][s][l];
                    row_loaded[t][s][l / 2]  = 1'b1;
                end
            foreach (image.blocks[t, e]) begin
                blocks[t][e]       = image.blocks[t][e];
                block_loaded[t][e] = 1'b1;
            end
            foreach (image.schedule[s]) begin
                schedule[s]        = image.schedule[s];
                schedule_loaded[s] = 1'b1;
            end
        endfunction
    endclass

endpackage
