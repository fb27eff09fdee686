// Two-stage 16-bit signed squarer built from 8x8 partial products

module disc_squarer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] operand,
    output reg  [31:0] square
);

    reg        [15:0] high_high;
    reg signed [16:0] high_low;
    reg        [15:0] low_low;

    wire signed [7:0] high = operand[15:8];
    wire signed [8:0] low = {1'b0, operand[7:0]};
    wire signed [16:0] middle = high * low;
    wire signed [15:0] high_square = high * high;
    wire        [15:0] low_square = operand[7:0] * operand[7:0];

    // (h * 256 + l)^2 = h^2 * 2^16 + h * l * 2^9 + l^2, and h^2 and l^2
    // do not overlap, so the second stage holds a single adder.
    wire [31:0] middle_aligned = {{6{high_low[16]}}, high_low, 9'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_high <= 16'd0;
            high_low <= 17'sd0;
            low_low <= 16'd0;
            square <= 32'd0;
        end else begin
            high_high <= high_square;
            high_low <= middle;
            low_low <= low_square;
            square <= {high_high, low_low} + middle_aligned;
        end
    end

endmodule
