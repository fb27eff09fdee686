// Behavioural model of the two-port 256x32 SRAM macro, with fault injection
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        A_DLY,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] A_DOUT,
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        B_DLY,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] B_DOUT,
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

    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] memory [0:255];
    /* verilator lint_on MULTIDRIVEN */
    reg [31:0] a_read_data;
    reg [31:0] b_read_data;

    // Fault injection. +sram_fault_a=TEXT and +sram_fault_b=TEXT arm port A
    // or B of every instance whose path contains TEXT, and hold bit
    // +sram_fault_bit (default 0) of that port's write data at
    // +sram_fault_stuck (default 0), in functional and BIST writes.
    reg [31:0] a_stuck_mask;
    reg [31:0] a_stuck_value;
    reg [31:0] b_stuck_mask;
    reg [31:0] b_stuck_value;
    reg [1023:0] path;
    reg [511:0] pattern;
    integer fault_bit;
    integer fault_stuck;

    function automatic path_has;
        input [1023:0] text;
        input [511:0] part;
        integer length;
        integer start;
        integer k;
        reg same;
        begin
            length = 0;
            for (k = 0; k < 64; k = k + 1) begin
                if (part[8*k +: 8] != 8'd0) begin
                    length = k + 1;
                end
            end
            path_has = 1'b0;
            for (start = 0; start + length <= 128 && length > 0; start = start + 1) begin
                same = 1'b1;
                for (k = 0; k < length; k = k + 1) begin
                    if (text[8*(start + k) +: 8] != part[8*k +: 8]) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    path_has = 1'b1;
                end
            end
        end
    endfunction

    initial begin
        a_stuck_mask = 32'd0;
        a_stuck_value = 32'd0;
        b_stuck_mask = 32'd0;
        b_stuck_value = 32'd0;
        if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
            fault_bit = 0;
        end
        if (!$value$plusargs("sram_fault_stuck=%d", fault_stuck)) begin
            fault_stuck = 0;
        end
        $sformat(path, "%m");

        pattern = 512'd0;
        if ($value$plusargs("sram_fault_a=%s", pattern) && path_has(path, pattern)) begin
            a_stuck_mask = 32'd1 << (fault_bit % 32);
            a_stuck_value = fault_stuck != 0 ? a_stuck_mask : 32'd0;
            $display("%m: port A write data bit %0d stuck at %0d", fault_bit % 32, fault_stuck != 0);
        end

        pattern = 512'd0;
        if ($value$plusargs("sram_fault_b=%s", pattern) && path_has(path, pattern)) begin
            b_stuck_mask = 32'd1 << (fault_bit % 32);
            b_stuck_value = fault_stuck != 0 ? b_stuck_mask : 32'd0;
            $display("%m: port B write data bit %0d stuck at %0d", fault_bit % 32, fault_stuck != 0);
        end
    end

    // BIST pins, port A
    wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // BIST pins, port B
    wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    wire [31:0] a_merged = (memory[a_address] & ~a_mask) | (((a_data & ~a_stuck_mask) | a_stuck_value) & a_mask);
    wire [31:0] b_merged = (memory[b_address] & ~b_mask) | (((b_data & ~b_stuck_mask) | b_stuck_value) & b_mask);

    // The ports are not arbitrated: two writes to one word in a cycle leave
    // either word, and a read of a word being written returns either.
    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= a_merged;
            if (a_read) begin
                a_read_data <= a_merged;
            end
        end else if (a_enable && a_read) begin
            a_read_data <= memory[a_address];
        end
    end

    always @(posedge b_clock) begin
        if (b_enable && b_write) begin
            memory[b_address] <= b_merged;
            if (b_read) begin
                b_read_data <= b_merged;
            end
        end else if (b_enable && b_read) begin
            b_read_data <= memory[b_address];
        end
    end

    assign A_DOUT = a_read_data;
    assign B_DOUT = b_read_data;

endmodule
