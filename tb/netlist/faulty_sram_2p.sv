// Two-port 256x32 SRAM with the kit macro's pins and a stuck-at-0 bit on port B's write data
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output reg  [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] stuck_low;

    // The fault is armed only in the bank named by +stuck_bank, found by its instance path, so the
    // same model serves the RTL and the flat netlist. It sits behind the BIST mux, so functional and
    // BIST writes on port B both lose the bit.
    initial begin
        int bank;
        int bit_number;
        string path;
        string key;
        stuck_low = 32'd0;
        bit_number = 5;
        void'($value$plusargs("stuck_bit=%d", bit_number));
        if ($value$plusargs("stuck_bank=%d", bank)) begin
            path = $sformatf("%m");
            key = $sformatf("g_bank[%0d]", bank);
            for (int i = 0; i + key.len() <= path.len(); i++) begin
                if (path.substr(i, i + key.len() - 1) == key) begin
                    stuck_low[bit_number] = 1'b1;
                end
            end
            if (stuck_low != 32'd0) begin
                $display("faulty SRAM: %m, port B write data bit %0d stuck at 0", bit_number);
            end
        end
    end

    // BIST pins take over a port while its BIST enable is high
    wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = (B_BIST_EN ? B_BIST_DIN : B_DIN) & ~stuck_low;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    // A write with the read enable high also returns the written word, as the kit's model does
    always @(posedge a_clock) begin
        if (a_enable == 1'b1 && a_write == 1'b1) begin
            memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            if (a_read == 1'b1) begin
                A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            end
        end else if (a_enable == 1'b1 && a_read == 1'b1) begin
            A_DOUT <= memory[a_address];
        end
    end

    always @(posedge b_clock) begin
        if (b_enable == 1'b1 && b_write == 1'b1) begin
            memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            if (b_read == 1'b1) begin
                B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            end
        end else if (b_enable == 1'b1 && b_read == 1'b1) begin
            B_DOUT <= memory[b_address];
        end
    end

endmodule
