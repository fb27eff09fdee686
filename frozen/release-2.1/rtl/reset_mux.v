// Test-mode reset bypass on a kit mux cell (select = 1 takes the tester's reset)
module reset_mux (
    input  wire functional_rst_n,
    input  wire test_rst_n,
    input  wire select,
    output wire rst_n_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (functional_rst_n),
        .A1 (test_rst_n),
        .S  (select),
        .X  (rst_n_out)
    );

endmodule
