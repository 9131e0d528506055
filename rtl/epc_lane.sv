// Evaluation lane

module epc_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        step_active,
    input  logic        exec,
    input  logic [63:0] instr_word,
    input  logic [31:0] recv_word,
    input  logic        recv_valid,
    output logic        out_bit,
    output logic        out_xo,
    output logic [4:0]  out_xsel,
    output logic        out_guard
);

    localparam int GROUP_BITS   = 5;
    localparam int GROUP        = 1 << GROUP_BITS;
    localparam int NET_GROUPS   = 128 / GROUP;
    localparam int STATE_GROUPS = 64 / GROUP;

    logic         instr_clk;
    logic         output_clk;
    logic [63:0]  instr;

    logic [6:0]   src_a;
    logic [6:0]   src_b;
    logic [6:0]   src_c;
    logic [6:0]   src_d;
    logic [15:0]  truth_table;
    logic [6:0]   dst;
    logic         wr;
    logic         st;
    logic         ld;
    logic         xo;
    logic         rx;
    logic [4:0]   xsel;
    logic [1:0]   rxb;
    logic         guard;

    logic [127:0] net_store;
    logic [63:0]  state_store;
    logic [127:0] net_next;
    logic [63:0]  state_next;

    logic         low_a;
    logic         high_a;
    logic         low_b;
    logic         high_b;
    logic         low_c;
    logic         high_c;
    logic         low_d;
    logic         high_d;
    logic         state_d;
    logic         operand_a;
    logic         operand_b;
    logic         operand_c;
    logic         operand_d;
    logic [7:0]   table_a;
    logic [3:0]   table_b;
    logic [1:0]   table_c;
    logic         result;

    logic         recv_bit;
    logic [6:0]   recv_address;
    logic [127:0] recv_hit;
    logic [127:0] result_hit;
    logic [63:0]  state_hit;
    logic [127:0] net_hold;

    logic [NET_GROUPS-1:0]   net_write;
    logic [STATE_GROUPS-1:0] state_write;
    logic [NET_GROUPS-1:0]   net_clk;
    logic [STATE_GROUPS-1:0] state_clk;

    // Load the instruction register on active steps
    clock_gate u_instr_gate (
        .clk         (clk),
        .enable      (step_active),
        .test_enable (scan_en),
        .gclk        (instr_clk)
    );

    always_ff @(posedge instr_clk) begin
        instr <= instr_word;
    end

    // Unpack fields
    assign src_a       = instr[6:0];
    assign src_b       = instr[13:7];
    assign src_c       = instr[20:14];
    assign src_d       = instr[27:21];
    assign truth_table = instr[43:28];
    assign dst         = instr[50:44];
    assign wr          = instr[51];
    assign st          = instr[52];
    assign ld          = instr[53];
    assign xo          = instr[54];
    assign rx          = instr[55];
    assign xsel        = instr[60:56];
    assign rxb         = instr[62:61];
    assign guard       = instr[63];

    // Read each operand from both halves of the net store
    epc_lane_read u_read_a_low (
        .bits    (net_store[63:0]),
        .address (src_a[5:0]),
        .value   (low_a)
    );

    epc_lane_read u_read_a_high (
        .bits    (net_store[127:64]),
        .address (src_a[5:0]),
        .value   (high_a)
    );

    epc_lane_read u_read_b_low (
        .bits    (net_store[63:0]),
        .address (src_b[5:0]),
        .value   (low_b)
    );

    epc_lane_read u_read_b_high (
        .bits    (net_store[127:64]),
        .address (src_b[5:0]),
        .value   (high_b)
    );

    epc_lane_read u_read_c_low (
        .bits    (net_store[63:0]),
        .address (src_c[5:0]),
        .value   (low_c)
    );

    epc_lane_read u_read_c_high (
        .bits    (net_store[127:64]),
        .address (src_c[5:0]),
        .value   (high_c)
    );

    epc_lane_read u_read_d_low (
        .bits    (net_store[63:0]),
        .address (src_d[5:0]),
        .value   (low_d)
    );

    epc_lane_read u_read_d_high (
        .bits    (net_store[127:64]),
        .address (src_d[5:0]),
        .value   (high_d)
    );

    epc_lane_read u_read_state (
        .bits    (state_store),
        .address (src_d[5:0]),
        .value   (state_d)
    );

    // Join the halves, with the state bit for d in the same gate
    assign operand_a = (high_a & src_a[6]) | (low_a & ~src_a[6]);
    assign operand_b = (high_b & src_b[6]) | (low_b & ~src_b[6]);
    assign operand_c = (high_c & src_c[6]) | (low_c & ~src_c[6]);
    assign operand_d = (state_d & ld) | (high_d & ~ld & src_d[6]) | (low_d & ~ld & ~src_d[6]);

    // Select the table entry, operand d last
    for (genvar j = 0; j < 8; j++) begin : g_table_a
        assign table_a[j] = operand_a ? truth_table[2*j+1] : truth_table[2*j];
    end

    for (genvar j = 0; j < 4; j++) begin : g_table_b
        assign table_b[j] = operand_b ? table_a[2*j+1] : table_a[2*j];
    end

    assign table_c[0] = operand_c ? table_b[1] : table_b[0];
    assign table_c[1] = operand_c ? table_b[3] : table_b[2];
    assign result     = operand_d ? table_c[1] : table_c[0];

    // Decode write addresses from the instruction register
    assign recv_bit     = recv_word[xsel];
    assign recv_address = {rxb, xsel};

    // Merge writes, own result over a received bit
    // Every select and the held value are ready early in the cycle, so the
    // result drives only the last AND-OR gate in front of each store bit.
    for (genvar i = 0; i < 128; i++) begin : g_net
        assign result_hit[i] = wr & (dst == i);
        assign recv_hit[i]   = rx & recv_valid & (recv_address == i);
        assign net_hold[i]   = recv_hit[i] ? recv_bit : net_store[i];
        assign net_next[i]   = (result & result_hit[i]) | (net_hold[i] & ~result_hit[i]);
    end

    for (genvar j = 0; j < 64; j++) begin : g_state
        assign state_hit[j]  = st & (dst[5:0] == j);
        assign state_next[j] = (result & state_hit[j]) | (state_store[j] & ~state_hit[j]);
    end

    // Write back on executed steps
    // The output gate opens on exec, one cycle after the instruction gate. A
    // single gate for both edges would replay or drop a step next to a skipped one.
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (exec),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_bit   <= result;
        out_xo    <= xo;
        out_xsel  <= xsel;
        out_guard <= guard;
    end

    // Clock only the store groups that an executed step writes
    // A step writes at most one net address of each kind and one state
    // address, and every other bit of a group loads its own value, so a
    // closed group holds exactly what the write would have left.
    for (genvar g = 0; g < NET_GROUPS; g++) begin : g_net_group
        logic [GROUP-1:0] store_bits;

        assign net_write[g] = exec & ((wr & (dst[6:GROUP_BITS] == g)) | (rx & recv_valid & (recv_address[6:GROUP_BITS] == g)));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (net_write[g]),
            .test_enable (scan_en),
            .gclk        (net_clk[g])
        );

        always_ff @(posedge net_clk[g]) begin
            store_bits <= net_next[GROUP*g +: GROUP];
        end

        assign net_store[GROUP*g +: GROUP] = store_bits;
    end

    for (genvar g = 0; g < STATE_GROUPS; g++) begin : g_state_group
        logic [GROUP-1:0] store_bits;

        assign state_write[g] = exec & st & (dst[5:GROUP_BITS] == g);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (state_write[g]),
            .test_enable (scan_en),
            .gclk        (state_clk[g])
        );

        always_ff @(posedge state_clk[g]) begin
            store_bits <= state_next[GROUP*g +: GROUP];
        end

        assign state_store[GROUP*g +: GROUP] = store_bits;
    end

endmodule
