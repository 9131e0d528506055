// Reset distribution stage

module epc_reset_stage (
    input  logic clk,
    input  logic rst_n,
    output logic rst_stage_n
);

    // Retime the synchronized reset next to its loads, so that no single net spans the die
    always_ff @(posedge clk) begin
        rst_stage_n <= rst_n;
    end

endmodule
