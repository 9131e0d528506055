// Store read port, 64 to 1

module epc_lane_read (
    input  logic [63:0] bits,
    input  logic [5:0]  address,
    output logic        value
);

    logic [3:0]  select_low;
    logic [3:0]  select_mid;
    logic [3:0]  select_high;
    logic [15:0] stage_low;
    logic [3:0]  stage_mid;

    // Decode each address pair to one-hot selects
    for (genvar s = 0; s < 4; s++) begin : g_select
        assign select_low[s]  = (address[1:0] == s);
        assign select_mid[s]  = (address[3:2] == s);
        assign select_high[s] = (address[5:4] == s);
    end

    // Select in three one-hot 4:1 stages
    for (genvar m = 0; m < 16; m++) begin : g_low
        assign stage_low[m] = |(bits[4*m +: 4] & select_low);
    end

    for (genvar m = 0; m < 4; m++) begin : g_mid
        assign stage_mid[m] = |(stage_low[4*m +: 4] & select_mid);
    end

    assign value = |(stage_mid & select_high);

endmodule
