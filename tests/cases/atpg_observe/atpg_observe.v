module atpg_observe (clk,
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
 wire qo;
 wire q1;
 wire n1;
 wire addr0;
 wire men;
 wire t0;
 wire d0;
 wire x0;
 wire x1;
 wire rb;
 wire gclk;
 wire so;
 wire mem_q63, mem_q62, mem_q61, mem_q60, mem_q59, mem_q58, mem_q57, mem_q56, mem_q55, mem_q54, mem_q53, mem_q52, mem_q51, mem_q50, mem_q49, mem_q48, mem_q47, mem_q46, mem_q45, mem_q44, mem_q43, mem_q42, mem_q41, mem_q40, mem_q39, mem_q38, mem_q37, mem_q36, mem_q35, mem_q34, mem_q33, mem_q32, mem_q31, mem_q30, mem_q29, mem_q28, mem_q27, mem_q26, mem_q25, mem_q24, mem_q23, mem_q22, mem_q21, mem_q20, mem_q19, mem_q18, mem_q17, mem_q16, mem_q15, mem_q14, mem_q13, mem_q12, mem_q11, mem_q10, mem_q9, mem_q8, mem_q7, mem_q6, mem_q5, mem_q4, mem_q3, mem_q2, mem_q1, mem_q0;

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
    .D(d0),
    .SCE(se_p));
 sg13g2_sdfrbpq_1 observe_ring7_t00_flop (.Q(qo),
    .CLK(gclk),
    .RESET_B(rb),
    .SCD(q0),
    .D(x1),
    .SCE(se_p));
 sg13g2_sdfrbpq_1 f1 (.Q(q1),
    .CLK(clk_b),
    .RESET_B(rst_p),
    .SCD(qo),
    .D(a_p),
    .SCE(se_p));
 sg13g2_nand2_1 u1 (.A(q0),
    .B(a_p),
    .Y(n1));
 sg13g2_dlygate4sd3_1 hold1 (.A(n1),
    .X(addr0));
 sg13g2_buf_1 u2 (.A(q0),
    .X(men));
 sg13g2_tielo u3 (.L_LO(t0));
 sg13g2_or2_1 u4 (.A(mem_q0),
    .B(a_p),
    .X(d0));
 sg13g2_xor2_1 observe_ring7_t00_x0 (.A(addr0),
    .B(men),
    .X(x0));
 sg13g2_xor2_1 observe_ring7_t00_x1 (.A(x0),
    .B(men),
    .X(x1));
 sg13g2_tiehi observe_ring7_t00_tie (.L_HI(rb));
 sg13g2_slgcp_1 observe_ring7_gate (.GATE(tm_p),
    .SCE(tm_p),
    .CLK(clk_b),
    .GCLK(gclk));
 sg13g2_mux2_1 u9 (.A0(q0),
    .A1(q1),
    .S(tm_p),
    .X(so));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_core.u_ring.g_macro[7].u_ram.u_macro  (.A_CLK(clk_b),
    .A_MEN(men),
    .A_REN(men),
    .A_WEN(t0),
    .A_ADDR({t0,
    t0,
    t0,
    t0,
    t0,
    t0,
    t0,
    addr0}),
    .A_DOUT({mem_q63,
    mem_q62,
    mem_q61,
    mem_q60,
    mem_q59,
    mem_q58,
    mem_q57,
    mem_q56,
    mem_q55,
    mem_q54,
    mem_q53,
    mem_q52,
    mem_q51,
    mem_q50,
    mem_q49,
    mem_q48,
    mem_q47,
    mem_q46,
    mem_q45,
    mem_q44,
    mem_q43,
    mem_q42,
    mem_q41,
    mem_q40,
    mem_q39,
    mem_q38,
    mem_q37,
    mem_q36,
    mem_q35,
    mem_q34,
    mem_q33,
    mem_q32,
    mem_q31,
    mem_q30,
    mem_q29,
    mem_q28,
    mem_q27,
    mem_q26,
    mem_q25,
    mem_q24,
    mem_q23,
    mem_q22,
    mem_q21,
    mem_q20,
    mem_q19,
    mem_q18,
    mem_q17,
    mem_q16,
    mem_q15,
    mem_q14,
    mem_q13,
    mem_q12,
    mem_q11,
    mem_q10,
    mem_q9,
    mem_q8,
    mem_q7,
    mem_q6,
    mem_q5,
    mem_q4,
    mem_q3,
    mem_q2,
    mem_q1,
    mem_q0}));
endmodule
