// Bank command multiplexer

module epc_bank_command #(
    parameter int MACROS = 12
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              bist_busy,
    input  logic              bist_ce,
    input  logic [7:0]        bist_addr,
    input  logic              bist_we,
    input  logic              bist_wdata_load,
    input  logic              bist_check,
    input  logic [1:0]        bist_pattern,
    input  logic              load_enable,
    input  logic              load_write,
    input  logic [3:0]        load_macro,
    input  logic [7:0]        load_addr,
    input  logic              fetch_active,
    input  logic [7:0]        fetch_step,
    output logic              cmd_ce,
    output logic [7:0]        cmd_addr,
    output logic [MACROS-1:0] cmd_we,
    output logic              cmd_wdata_load,
    output logic              cmd_check,
    output logic [1:0]        cmd_pattern
);

    logic [MACROS-1:0] load_we;

    // Decode the loader's macro
    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            load_we[m] = load_write && (load_macro == 4'(m));
        end
    end

    // Select BIST, then loader, then sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_ce         <= 1'b0;
            cmd_we         <= '0;
            cmd_wdata_load <= 1'b0;
            cmd_check      <= 1'b0;
        end else if (bist_busy) begin
            cmd_ce         <= bist_ce;
            cmd_we         <= {MACROS{bist_we}};
            cmd_wdata_load <= bist_wdata_load;
            cmd_check      <= bist_check;
        end else if (load_enable) begin
            cmd_ce         <= load_write;
            cmd_we         <= load_we;
            cmd_wdata_load <= load_write;
            cmd_check      <= 1'b0;
        end else begin
            cmd_ce         <= fetch_active;
            cmd_we         <= '0;
            cmd_wdata_load <= 1'b0;
            cmd_check      <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (bist_busy) begin
            cmd_addr    <= bist_addr;
            cmd_pattern <= bist_pattern;
        end else if (load_enable) begin
            cmd_addr    <= load_addr;
            cmd_pattern <= 2'b00;
        end else begin
            cmd_addr    <= fetch_step;
            cmd_pattern <= 2'b00;
        end
    end

endmodule
