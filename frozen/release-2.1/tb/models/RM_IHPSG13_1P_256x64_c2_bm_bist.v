// Behavioural model of the single-port 256x64 SRAM macro, with fault injection
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        A_DLY,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [63:0] A_DOUT,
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
    reg [63:0] read_data;

    // Fault injection. +sram_fault_a=TEXT arms every instance whose path
    // contains TEXT, and holds bit +sram_fault_bit (default 0) of its write
    // data at +sram_fault_stuck (default 0), in functional and BIST writes.
    reg [63:0] stuck_mask;
    reg [63:0] stuck_value;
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
        stuck_mask = 64'd0;
        stuck_value = 64'd0;
        fault_bit = 0;
        fault_stuck = 0;
        pattern = 512'd0;
        $sformat(path, "%m");
        if ($value$plusargs("sram_fault_a=%s", pattern) && path_has(path, pattern)) begin
            if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
                fault_bit = 0;
            end
            if (!$value$plusargs("sram_fault_stuck=%d", fault_stuck)) begin
                fault_stuck = 0;
            end
            stuck_mask = 64'd1 << (fault_bit % 64);
            stuck_value = fault_stuck != 0 ? stuck_mask : 64'd0;
            $display("%m: port A write data bit %0d stuck at %0d", fault_bit % 64, fault_stuck != 0);
        end
    end

    // BIST pins
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire [63:0] write_data = (data & ~stuck_mask) | stuck_value;
    wire [63:0] merged = (memory[address] & ~mask) | (write_data & mask);

    // A read with a write returns the word as written
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read) begin
                read_data <= merged;
            end
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

endmodule
