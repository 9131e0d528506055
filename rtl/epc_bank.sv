// Instruction bank strip

module epc_bank #(
    parameter int MACROS = 12
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  cmd_ce,
    input  logic [7:0]            cmd_addr,
    input  logic [MACROS-1:0]     cmd_we,
    input  logic                  cmd_wdata_load,
    input  logic [127:0]          cmd_wdata,
    input  logic                  cmd_check,
    input  logic [1:0]            cmd_pattern,
    output logic [128*MACROS-1:0] instr_word,
    input  logic                  bist_clear,
    output logic [MACROS-1:0]     fail
);

    logic                ce_q;
    logic [7:0]          addr_q;
    logic [MACROS-1:0]   we_q;
    logic [127:0]        wdata_q;
    logic                check_q;
    logic [1:0]          pattern_q;
    logic                compare_q;
    logic [1:0]          compare_pattern_q;
    logic [MACROS-1:0]   match;

    // Register the command in the strip
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ce_q <= 1'b0;
            we_q <= '0;
            check_q <= 1'b0;
        end else begin
            ce_q <= cmd_ce;
            we_q <= cmd_we;
            check_q <= cmd_check;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= cmd_addr;
        pattern_q <= cmd_pattern;
        if (cmd_wdata_load) begin
            wdata_q <= cmd_wdata;
        end
    end

    // Place the instruction macros
    sram_256x128 u_sram [MACROS-1:0] (
        .clk   (clk),
        .ce    (ce_q),
        .we    (we_q),
        .addr  (addr_q),
        .wdata (wdata_q),
        .rdata (instr_word)
    );

    // Mark the cycle in which read data is to be checked
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
        end else begin
            compare_q <= ce_q & check_q;
        end
    end

    always_ff @(posedge clk) begin
        compare_pattern_q <= pattern_q;
    end

    // Compare each macro's read word
    for (genvar m = 0; m < MACROS; m++) begin : macro
        epc_bist_compare u_compare (
            .read_data (instr_word[128*m +: 128]),
            .stripe    (compare_pattern_q[1]),
            .polarity  (compare_pattern_q[0]),
            .match     (match[m])
        );
    end

    // Hold each fail bit until the next BIST start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (bist_clear) begin
            fail <= '0;
        end else if (compare_q) begin
            fail <= fail | ~match;
        end
    end

endmodule
