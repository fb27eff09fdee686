// Two-port 256x32 SRAM wrapper: port A reads, port B writes, BIST on either port
//
// Both macro outputs go straight into capture registers, so read data is
// valid two cycles after rd_en. The BIST compare lines bist_check and
// bist_data up with those registers and keeps a sticky fail bit.
module sram_tp_256x32 (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rdata,

    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wdata,

    input  wire        bist_en,
    input  wire        bist_port,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_clear,
    output reg         bist_fail
);

    wire [31:0] a_dout;
    wire [31:0] b_dout;

    // BIST operation on the selected port, the other port idle
    wire bist_a_we = bist_we & ~bist_port;
    wire bist_a_re = bist_re & ~bist_port;
    wire bist_b_we = bist_we & bist_port;
    wire bist_b_re = bist_re & bist_port;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_we | bist_a_re),
        .A_BIST_WEN  (bist_a_we),
        .A_BIST_REN  (bist_a_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_we | bist_b_re),
        .B_BIST_WEN  (bist_b_we),
        .B_BIST_REN  (bist_b_re),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({32{bist_data}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Capture at the pin edge. Each port has its own register that loads
    // every cycle, so no mux or enable sits in front of either flop.
    reg [31:0] a_capture;
    reg [31:0] b_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_capture <= 32'd0;
            b_capture <= 32'd0;
        end else begin
            a_capture <= a_dout;
            b_capture <= b_dout;
        end
    end

    assign rdata = a_capture;

    // expected data aligned with the capture registers
    reg check_d1;
    reg check_d2;
    reg data_d1;
    reg data_d2;
    reg port_d1;
    reg port_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_d1 <= 1'b0;
            check_d2 <= 1'b0;
            data_d1 <= 1'b0;
            data_d2 <= 1'b0;
            port_d1 <= 1'b0;
            port_d2 <= 1'b0;
        end else begin
            check_d1 <= bist_check & bist_en;
            check_d2 <= check_d1;
            data_d1 <= bist_data;
            data_d2 <= data_d1;
            port_d1 <= bist_port;
            port_d2 <= port_d1;
        end
    end

    // sticky fail
    wire [31:0] read_word = port_d2 ? b_capture : a_capture;
    wire        mismatch = (read_word != {32{data_d2}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_d2 && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
