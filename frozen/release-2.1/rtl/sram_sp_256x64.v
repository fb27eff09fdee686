// Single-port 256x64 SRAM wrapper with read capture register and BIST compare

module sram_sp_256x64 (
    input  wire        clk,

    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wmask,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata,

    input  wire        bist_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        bist_port,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_clear,
    output reg         bist_fail
);

    wire [63:0] macro_dout;

    reg         check_d1;
    reg         check_d2;
    reg         data_d1;
    reg         data_d2;

    // macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_we | bist_re),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (bist_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Capture at the pin edge. The register loads every cycle, so no
    // enable mux sits between the macro output and the flop.
    always @(posedge clk) begin
        rdata <= macro_dout;
    end

    // expected data aligned with the capture register
    always @(posedge clk) begin
        check_d1 <= bist_check & bist_en;
        check_d2 <= check_d1;
        data_d1 <= bist_data;
        data_d2 <= data_d1;
    end

    // sticky fail
    always @(posedge clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_d2 && (rdata != {64{data_d2}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
