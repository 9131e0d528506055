// BIST read comparator

module epc_bist_compare (
    input  logic [127:0] read_data,
    input  logic         stripe,
    input  logic         polarity,
    output logic         match
);

    logic [63:0] even_bits;
    logic [63:0] odd_bits;
    logic        odd_expected;
    logic        even_match;
    logic        odd_match;

    // Split the word into even and odd columns
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            even_bits[i] = read_data[2 * i];
            odd_bits[i] = read_data[2 * i + 1];
        end
    end

    // Expect the polarity in even columns, and the stripe added in odd ones
    assign odd_expected = stripe ^ polarity;

    // Reduce each column set to all ones or all zeros
    assign even_match = polarity ? &even_bits : ~|even_bits;
    assign odd_match = odd_expected ? &odd_bits : ~|odd_bits;
    assign match = even_match & odd_match;

endmodule
