module atpg_functional (clk,
    rst_n,
    scan_en,
    test_mode,
    in_data,
    out_data);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] in_data;
 output [0:0] out_data;

 wire clk_p;
 wire clk_b;
 wire rst_p;
 wire se_p;
 wire tm_p;
 wire si_p;
 wire a_p;
 wire q0;
 wire q1;
 wire fo;
 wire so;
 wire hd;
 wire hq;
 wire hn;
 wire t0;

 sg13g2_IOPadIn u_pad_clk (.p2c(clk_p),
    .pad(clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_p),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(se_p),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(tm_p),
    .pad(test_mode));
 sg13g2_IOPadIn u_pad_in_data_0 (.p2c(si_p),
    .pad(in_data[0]));
 sg13g2_IOPadIn u_pad_in_data_1 (.p2c(a_p),
    .pad(in_data[1]));
 sg13g2_IOPadOut16mA u_pad_out_data_0 (.c2p(so),
    .pad(out_data[0]));
 sg13g2_buf_1 clkbuf_0 (.A(clk_p),
    .X(clk_b));
 sg13g2_sdfrbpq_1 f0 (.Q(q0),
    .CLK(clk_b),
    .RESET_B(rst_p),
    .SCD(si_p),
    .D(hn),
    .SCE(se_p));
 sg13g2_sdfrbpq_1 f1 (.Q(q1),
    .CLK(clk_b),
    .RESET_B(rst_p),
    .SCD(q0),
    .D(a_p),
    .SCE(se_p));
 sg13g2_xor2_1 u8 (.A(q1),
    .B(a_p),
    .X(fo));
 sg13g2_mux2_1 u9 (.A0(fo),
    .A1(q1),
    .S(tm_p),
    .X(so));
 sg13g2_mux2_1 hold_mux (.A0(q1),
    .A1(hq),
    .S(a_p),
    .X(hd));
 sg13g2_dfrbp_1 hold_reg (.RESET_B(rst_p),
    .D(hd),
    .Q(hq),
    .CLK(clk_b));
 sg13g2_nand2_1 hold_read (.A(hq),
    .B(q1),
    .Y(hn));
 sg13g2_tielo spare_tie (.L_LO(t0));
 sg13g2_dfrbp_1 spare_flop (.RESET_B(t0),
    .D(t0),
    .CLK(t0));
endmodule
