// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release after two edges of the local clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Hold the reset inactive in scan test
    assign rst_sync_n = test_mode | second_stage;

endmodule
