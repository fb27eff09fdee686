// Single-port 256x64 SRAM with the kit macro's pins and a stuck-at-0 bit on the write data
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output reg  [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] memory [0:255];
    reg [63:0] stuck_low;

    // +stuck_ring=M arms ring macro M and +stuck_loop the loop macro. Both are found by their
    // instance path, as in the two-port model, and the stuck bit sits behind the BIST mux.
    initial begin
        int ring;
        int bit_number;
        string path;
        string key;
        stuck_low = 64'd0;
        bit_number = 5;
        void'($value$plusargs("stuck_bit=%d", bit_number));
        path = $sformatf("%m");
        key = "";
        if ($value$plusargs("stuck_ring=%d", ring)) key = $sformatf("u_ring.g_macro[%0d]", ring);
        if ($test$plusargs("stuck_loop")) key = "u_loop.u_state_ram";
        if (key.len() > 0) begin
            for (int i = 0; i + key.len() <= path.len(); i++) begin
                if (path.substr(i, i + key.len() - 1) == key) begin
                    stuck_low[bit_number] = 1'b1;
                end
            end
        end
        if (stuck_low != 64'd0) begin
            $display("faulty SRAM: %m, write data bit %0d stuck at 0", bit_number);
        end
    end

    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] data = (A_BIST_EN ? A_BIST_DIN : A_DIN) & ~stuck_low;
    wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // A write with the read enable high also returns the written word, as the kit's model does
    always @(posedge clock) begin
        if (enable == 1'b1 && write == 1'b1) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
            if (read == 1'b1) begin
                A_DOUT <= (memory[address] & ~mask) | (data & mask);
            end
        end else if (enable == 1'b1 && read == 1'b1) begin
            A_DOUT <= memory[address];
        end
    end

endmodule
