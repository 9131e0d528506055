// Clock multiplexer
//
// Built from explicit kit cells, which synthesis keeps as placed: select inverted, then an AND-OR
// of the two clocks. Each clock reaches the output only through an AND term with its own select
// polarity, so a constant on select blocks the other clock in static timing. A behavioural
// multiplexer may be mapped with a consensus term (clk0 AND clk1), through which timing sees both
// clocks whatever select holds.

module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    INVx2_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
