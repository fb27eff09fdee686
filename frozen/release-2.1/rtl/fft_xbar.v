// Bank crossbar between the four bank ports and the four butterfly operands
//
// The read side picks each operand from a bank capture register, from a half
// of the ring word (pass 1) or zero, and is combinational. The write side
// routes the four lane results to the banks into the write data registers,
// which drive the macro data pins. Operand k and result k belong to point k
// of the group (lane 0 top and bottom, then lane 1 top and bottom).
module fft_xbar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] bank_rdata,
    input  wire [63:0]  ring_data,
    input  wire [11:0]  read_select,
    output reg  [127:0] operand,

    input  wire [1:0]   readback_bank,
    output wire [31:0]  readback_word,

    input  wire [127:0] result,
    input  wire [7:0]   write_select,
    output wire [127:0] bank_wdata
);

    // read select codes
    localparam [2:0] FROM_RING_LOW = 3'd4;
    localparam [2:0] FROM_RING_HIGH = 3'd5;

    integer k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            case (read_select[3*k +: 3])
                3'd0: operand[32*k +: 32] = bank_rdata[31:0];
                3'd1: operand[32*k +: 32] = bank_rdata[63:32];
                3'd2: operand[32*k +: 32] = bank_rdata[95:64];
                3'd3: operand[32*k +: 32] = bank_rdata[127:96];
                FROM_RING_LOW: operand[32*k +: 32] = ring_data[31:0];
                FROM_RING_HIGH: operand[32*k +: 32] = ring_data[63:32];
                default: operand[32*k +: 32] = 32'd0;
            endcase
        end
    end

    assign readback_word = bank_rdata[32*readback_bank +: 32];

    // write routing
    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_write
            wire [1:0] source = write_select[2*b +: 2];

            reg  [31:0] data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 32'd0;
                end else begin
                    data <= result[32*source +: 32];
                end
            end

            assign bank_wdata[32*b +: 32] = data;
        end
    endgenerate

endmodule
