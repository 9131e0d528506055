// SLVT-heavy netlist, 4 of 10 cells SLVT

module slvt_heavy (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y
);

    wire [7:0] n;

    INVx1_ASAP7_75t_L u_inv_0 (.A(a), .Y(n[0]));
    INVx1_ASAP7_75t_SL u_inv_1 (.A(b), .Y(n[1]));
    NAND2xp5_ASAP7_75t_L u_nand_0 (.A(n[0]), .B(n[1]), .Y(n[2]));
    NOR2xp33_ASAP7_75t_SL u_nor_0 (.A(n[0]), .B(n[2]), .Y(n[3]));
    AND2x2_ASAP7_75t_L u_and_0 (.A(n[2]), .B(n[3]), .Y(n[4]));
    OR2x2_ASAP7_75t_SL u_or_0 (.A(n[3]), .B(n[4]), .Y(n[5]));
    BUFx2_ASAP7_75t_L u_buffer_0 (.A(n[5]), .Y(n[6]));
    BUFx2_ASAP7_75t_SL u_buffer_1 (.A(n[6]), .Y(n[7]));
    DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(n[7]), .QN(y));
    TIELOx1_ASAP7_75t_L u_tie_0 ();

endmodule
