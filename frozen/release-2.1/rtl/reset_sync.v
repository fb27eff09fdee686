// Reset synchronizer: asynchronous assert, release after two flops, bypassed in test mode
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    wire released;

    sync_cell u_sync (
        .clk   (clk),
        .rst_n (arst_n),
        .d     (1'b1),
        .q     (released)
    );

    reset_mux u_bypass (
        .functional_rst_n (released),
        .test_rst_n       (arst_n),
        .select           (test_mode),
        .rst_n_out        (rst_n_out)
    );

endmodule
