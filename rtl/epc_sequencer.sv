// Tile sequencer

module epc_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  issue_step,
    input  logic        issue_run,
    input  logic        start_pulse,
    input  logic        block_write,
    input  logic [3:0]  block_index,
    input  logic [24:0] block_data,
    input  logic        guard_valid,
    input  logic        guard_value,
    output logic [7:0]  fetch_step,
    output logic        fetch_active,
    output logic        step_active,
    output logic        run,
    output logic        guard_miss
);

    localparam int ENTRIES = 16;

    logic              look_run;
    logic [7:0]        look_step;
    logic              look_start;
    logic              fetch_run;
    logic [7:0]        step_delay [6];
    logic [2:0]        active_delay;
    logic [2:0]        run_delay;

    logic [ENTRIES-1:0] entry_valid;
    logic [7:0]        entry_guard_step [ENTRIES];
    logic [7:0]        entry_first [ENTRIES];
    logic [7:0]        entry_last [ENTRIES];

    logic [ENTRIES-1:0] guard;
    logic [ENTRIES-1:0] decision;
    logic [ENTRIES-1:0] hit_first;
    logic [ENTRIES-1:0] hit_guard;
    logic [ENTRIES-1:0] in_block;
    logic [ENTRIES-1:0] decision_now;
    logic [ENTRIES-1:0] blocked;
    logic [ENTRIES-1:0] guard_return;
    logic              skip;

    // Take the step from run control one cycle ahead of the fetch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            look_run   <= 1'b0;
            look_step  <= 8'd0;
            look_start <= 1'b0;
            fetch_run  <= 1'b0;
            fetch_step <= 8'd0;
        end else begin
            look_run   <= issue_run;
            look_step  <= issue_step;
            look_start <= start_pulse;
            fetch_run  <= look_run;
            fetch_step <= look_step;
        end
    end

    // Block table, written by the loader
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic entry_clock;
        logic [24:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (block_write && (block_index == 4'(e))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= block_data;
        end

        assign entry_valid[e]      = stored[24];
        assign entry_guard_step[e] = stored[23:16];
        assign entry_first[e]      = stored[15:8];
        assign entry_last[e]       = stored[7:0];
    end

    // Match the next step against every entry a cycle before its fetch
    // The table only changes while stopped, so the registered matches stay true to it.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            hit_first[e] <= entry_valid[e] && (look_step == entry_first[e]);
            hit_guard[e] <= entry_valid[e] && (look_step == entry_guard_step[e]);
            in_block[e]  <= entry_valid[e] && (look_step >= entry_first[e]) && (look_step <= entry_last[e]);
        end
    end

    // Decide on the fetched step
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            decision_now[e] = hit_first[e] ? guard[e] : decision[e];
            blocked[e]      = in_block[e] && !decision_now[e];
        end
    end

    assign skip         = |blocked;
    assign fetch_active = fetch_run && !skip;

    // Pick up the guard that the tile reports two cycles after execution
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            guard_return[e] = guard_valid && entry_valid[e] && (entry_guard_step[e] == step_delay[5]);
        end
    end

    // Update guards and decisions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard    <= '1;
            decision <= '1;
        end else if (look_start) begin
            guard    <= '1;
            decision <= '1;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (fetch_run && hit_first[e]) begin
                    decision[e] <= guard[e];
                end
                if (guard_return[e]) begin
                    guard[e] <= guard_value;
                end else if (fetch_run && skip && hit_guard[e]) begin
                    guard[e] <= 1'b1;
                end
            end
        end
    end

    // Count guard steps passed without execution
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_miss <= 1'b0;
        end else begin
            guard_miss <= fetch_run && skip && (hit_guard != '0);
        end
    end

    // Delay the step number to the guard return
    always_ff @(posedge clk) begin
        step_delay[0] <= fetch_step;
        for (int i = 1; i < 6; i++) begin
            step_delay[i] <= step_delay[i-1];
        end
    end

    // Carry step_active and run to the tile edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_delay <= '0;
            run_delay    <= '0;
        end else begin
            active_delay <= {active_delay[1:0], fetch_active};
            run_delay    <= {run_delay[1:0], fetch_run};
        end
    end

    assign step_active = active_delay[2];
    assign run         = run_delay[2];

endmodule
