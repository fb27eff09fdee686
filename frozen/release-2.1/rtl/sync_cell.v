// Two-stage synchronizer on kit flops
module sync_cell (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    wire stage1_q;

    sg13g2_dfrbp_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (stage1_q),
        .Q_N     ()
    );

    sg13g2_dfrbp_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (stage1_q),
        .Q       (q),
        .Q_N     ()
    );

endmodule
