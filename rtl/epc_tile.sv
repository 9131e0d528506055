// Evaluation tile

module epc_tile #(
    parameter int LANES = 24
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [64*LANES-1:0] instr_word,
    input  logic                step_active,
    input  logic                run,
    input  logic [31:0]         xchg_in,
    input  logic                xchg_in_valid,
    output logic [31:0]         xchg_out,
    output logic                xchg_out_valid,
    output logic                guard_valid,
    output logic                guard_value,
    input  logic                scan_en,
    input  logic [7:0]          scan_in,
    output logic [7:0]          scan_out
);

    logic             exec;
    logic             exec_run;
    logic             out_flag;
    logic             out_exec;

    logic [31:0]      recv_word;
    logic             recv_valid;

    logic [LANES-1:0] lane_bit;
    logic [LANES-1:0] lane_xo;
    logic [LANES-1:0] lane_guard;
    logic [4:0]       lane_xsel [LANES];
    logic [31:0]      lane_send [LANES];

    logic [31:0]      send_word;
    logic             guard_any;
    logic             guard_or;

    // Tie off scan outputs until layout stitches the chains
    assign scan_out = '0;

    // Register the step enables
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            exec     <= 1'b0;
            exec_run <= 1'b0;
        end else begin
            exec     <= step_active;
            exec_run <= run;
        end
    end

    // Lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        epc_lane u_lane (
            .clk         (clk),
            .scan_en     (scan_en),
            .step_active (step_active),
            .exec        (exec),
            .instr_word  (instr_word[64*l +: 64]),
            .recv_word   (recv_word),
            .recv_valid  (recv_valid),
            .out_bit     (lane_bit[l]),
            .out_xo      (lane_xo[l]),
            .out_xsel    (lane_xsel[l]),
            .out_guard   (lane_guard[l])
        );

        assign lane_send[l] = {31'd0, lane_xo[l] & lane_bit[l]} << lane_xsel[l];
    end

    // Merge lane outputs
    always_comb begin
        send_word = '0;
        for (int l = 0; l < LANES; l++) begin
            send_word = send_word | lane_send[l];
        end
    end

    assign guard_any = |lane_guard;
    assign guard_or  = |(lane_guard & lane_bit);

    // Advance the exchange pipeline on execution cycles only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_flag       <= 1'b0;
            xchg_out_valid <= 1'b0;
            recv_valid     <= 1'b0;
        end else if (exec_run) begin
            out_flag       <= exec;
            xchg_out_valid <= out_flag;
            recv_valid     <= xchg_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (exec_run) begin
            xchg_out  <= send_word;
            recv_word <= xchg_in;
        end
    end

    // Report the guard of every executed step
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_exec    <= 1'b0;
            guard_valid <= 1'b0;
            guard_value <= 1'b0;
        end else begin
            out_exec    <= exec;
            guard_valid <= out_exec & guard_any;
            guard_value <= out_exec & guard_or;
        end
    end

endmodule
