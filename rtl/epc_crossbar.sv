// Exchange crossbar and schedule

module epc_crossbar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         exec_run_next,
    input  logic         sched_write,
    input  logic [7:0]   sched_addr,
    input  logic [35:0]  sched_data,
    input  logic [255:0] tile_word,
    input  logic [7:0]   tile_flag,
    input  logic         link_head_flag,
    input  logic [31:0]  link_head_data,
    output logic [255:0] dest_word,
    output logic [7:0]   dest_flag,
    output logic         link_pop,
    output logic         link_out_load,
    output logic         link_out_flag,
    output logic [31:0]  link_out_data
);

    localparam int SLOTS   = 256;
    localparam int SOURCES = 9;

    logic        exec_run;
    logic [7:0]  read_slot;
    logic [7:0]  read_slot_next;
    logic [SLOTS-1:0] slot_select;
    logic [35:0] schedule [SLOTS];
    logic [35:0] selected_row;
    logic [35:0] slot_row;

    logic [31:0] source_word [SOURCES];
    logic        source_flag [SOURCES];
    logic [3:0]  select [SOURCES];
    logic [31:0] chosen_word [SOURCES];
    logic        chosen_flag [SOURCES];
    logic [SOURCES-1:0] link_taken;

    // Track the slot of the next execution cycle
    // The exchange runs two steps behind execution, so the first slot after a reset is 254.
    always_comb begin
        read_slot_next = read_slot;
        if (!rst_n) begin
            read_slot_next = 8'd254;
        end else if (exec_run_next) begin
            read_slot_next = read_slot + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            exec_run <= 1'b0;
        end else begin
            exec_run <= exec_run_next;
        end
    end

    always_ff @(posedge clk) begin
        read_slot <= read_slot_next;
    end

    // Decode the slot a cycle early
    // The one-hot select takes the address decode out of the 256-row read, which
    // otherwise filled the whole cycle at placement.
    always_ff @(posedge clk) begin
        for (int r = 0; r < SLOTS; r++) begin
            slot_select[r] <= read_slot_next == 8'(r);
        end
    end

    // Schedule rows, written by the loader
    for (genvar r = 0; r < SLOTS; r++) begin : g_row
        logic row_clock;
        logic [35:0] stored;

        clock_gate u_row_gate (
            .clk         (clk),
            .enable      (sched_write && (sched_addr == 8'(r))),
            .test_enable (scan_en),
            .gclk        (row_clock)
        );

        always_ff @(posedge row_clock) begin
            stored <= sched_data;
        end

        assign schedule[r] = stored;
    end

    // Read the row a cycle before it is used
    always_comb begin
        selected_row = '0;
        for (int r = 0; r < SLOTS; r++) begin
            selected_row = selected_row | (schedule[r] & {36{slot_select[r]}});
        end
    end

    always_ff @(posedge clk) begin
        slot_row <= selected_row;
    end

    // Gather the sources
    always_comb begin
        for (int t = 0; t < 8; t++) begin
            source_word[t] = tile_word[32*t +: 32];
            source_flag[t] = tile_flag[t];
        end
        source_word[8] = link_head_data;
        source_flag[8] = link_head_flag;
    end

    // Select a source for every destination
    always_comb begin
        for (int d = 0; d < SOURCES; d++) begin
            select[d]      = slot_row[4*d +: 4];
            chosen_word[d] = '0;
            chosen_flag[d] = 1'b0;
            for (int s = 0; s < SOURCES; s++) begin
                if (select[d] == 4'(s)) begin
                    chosen_word[d] = source_word[s];
                    chosen_flag[d] = source_flag[s];
                end
            end
            link_taken[d] = select[d] == 4'd8;
        end
    end

    assign link_pop      = exec_run && (link_taken != '0);
    assign link_out_load = exec_run && (select[8] <= 4'd8);
    assign link_out_flag = chosen_flag[8];
    assign link_out_data = chosen_word[8];

    // Load the tile destinations at the end of each execution cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dest_flag <= '0;
        end else if (exec_run) begin
            for (int d = 0; d < 8; d++) begin
                dest_flag[d] <= chosen_flag[d];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (exec_run) begin
            for (int d = 0; d < 8; d++) begin
                dest_word[32*d +: 32] <= chosen_word[d];
            end
        end
    end

endmodule
