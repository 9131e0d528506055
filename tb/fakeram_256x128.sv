// Instruction SRAM macro model

module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    import epc_sram_fault_pkg::*;

    logic [127:0] words [0:255];
    string        own_path;

    initial begin
        own_path = $sformatf("%m");
        register_instance(own_path);
    end

    // Force the stuck cell, if this instance holds it
    function automatic logic [127:0] with_fault(input logic [127:0] word, input logic [7:0] address);
        logic [127:0] result;
        result = word;
        if (fault_enable && fault_instance == own_path && (fault_word < 0 || fault_word == int'(address)))
            result[fault_bit] = fault_value;
        return result;
    endfunction

    // Read the old word, then write the new one in place
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ($isunknown({we_in, addr_in})) begin
                rd_out <= 'x;
            end else begin
                rd_out <= with_fault(words[addr_in], addr_in);
                if (we_in)
                    words[addr_in] <= with_fault(wd_in, addr_in);
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
