// Shared write data register

module epc_write_data (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         bist_busy,
    input  logic         bist_wdata_load,
    input  logic [127:0] bist_wdata,
    input  logic         load_write,
    input  logic [127:0] load_wdata,
    output logic [127:0] cmd_wdata
);

    logic data_clock;
    logic data_load;

    // Load with the command registers of the banks, one edge later than the source
    assign data_load = bist_busy ? bist_wdata_load : load_write;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
        if (bist_busy) begin
            cmd_wdata <= bist_wdata;
        end else begin
            cmd_wdata <= load_wdata;
        end
    end

endmodule
