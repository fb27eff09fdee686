// Radix-2 DIF butterfly lane with block floating point input shift
//
// The first stage shifts both inputs and forms the sum a' and difference d.
// The next two stages multiply d by the twiddle on four 16x16 multipliers,
// each split into two 16x8 halves that are added in the last stage, so a
// result leaves two cycles after its inputs. In the squaring pass the same
// multipliers form |a'|^2 and |d|^2, and d is passed on unrotated.
module fft_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] top_in,
    input  wire [31:0] bottom_in,
    input  wire [1:0]  shift,
    input  wire        square,
    input  wire [15:0] twiddle_re,
    input  wire [15:0] twiddle_im,
    output wire [31:0] top_out,
    output wire [31:0] bottom_out,
    output wire [31:0] power_top,
    output wire [31:0] power_bottom
);

    // input shift, sum and difference
    wire signed [15:0] top_re = top_in[31:16];
    wire signed [15:0] top_im = top_in[15:0];
    wire signed [15:0] bottom_re = bottom_in[31:16];
    wire signed [15:0] bottom_im = bottom_in[15:0];

    wire signed [15:0] top_re_scaled = top_re >>> shift;
    wire signed [15:0] top_im_scaled = top_im >>> shift;
    wire signed [15:0] bottom_re_scaled = bottom_re >>> shift;
    wire signed [15:0] bottom_im_scaled = bottom_im >>> shift;

    // The block exponent keeps every sum and difference inside 16 bits.
    wire signed [15:0] sum_re = top_re_scaled + bottom_re_scaled;
    wire signed [15:0] sum_im = top_im_scaled + bottom_im_scaled;
    wire signed [15:0] diff_re = top_re_scaled - bottom_re_scaled;
    wire signed [15:0] diff_im = top_im_scaled - bottom_im_scaled;

    reg  signed [15:0] sum_re_a;
    reg  signed [15:0] sum_im_a;
    reg  signed [15:0] diff_re_a;
    reg  signed [15:0] diff_im_a;
    reg                square_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re_a <= 16'sd0;
            sum_im_a <= 16'sd0;
            diff_re_a <= 16'sd0;
            diff_im_a <= 16'sd0;
            square_a <= 1'b0;
        end else begin
            sum_re_a <= sum_re;
            sum_im_a <= sum_im;
            diff_re_a <= diff_re;
            diff_im_a <= diff_im;
            square_a <= square;
        end
    end

    // multiplier operands
    wire signed [15:0] twiddle_re_s = twiddle_re;
    wire signed [15:0] twiddle_im_s = twiddle_im;

    wire signed [15:0] x0 = square_a ? sum_re_a : diff_re_a;
    wire signed [15:0] y0 = square_a ? sum_re_a : twiddle_re_s;
    wire signed [15:0] x1 = square_a ? sum_im_a : diff_im_a;
    wire signed [15:0] y1 = square_a ? sum_im_a : twiddle_im_s;
    wire signed [15:0] x2 = diff_re_a;
    wire signed [15:0] y2 = square_a ? diff_re_a : twiddle_im_s;
    wire signed [15:0] x3 = diff_im_a;
    wire signed [15:0] y3 = square_a ? diff_im_a : twiddle_re_s;

    wire signed [8:0]  y0_low = {1'b0, y0[7:0]};
    wire signed [7:0]  y0_high = y0[15:8];
    wire signed [8:0]  y1_low = {1'b0, y1[7:0]};
    wire signed [7:0]  y1_high = y1[15:8];
    wire signed [8:0]  y2_low = {1'b0, y2[7:0]};
    wire signed [7:0]  y2_high = y2[15:8];
    wire signed [8:0]  y3_low = {1'b0, y3[7:0]};
    wire signed [7:0]  y3_high = y3[15:8];

    // partial products
    wire signed [24:0] p0_low_next = x0 * y0_low;
    wire signed [23:0] p0_high_next = x0 * y0_high;
    wire signed [24:0] p1_low_next = x1 * y1_low;
    wire signed [23:0] p1_high_next = x1 * y1_high;
    wire signed [24:0] p2_low_next = x2 * y2_low;
    wire signed [23:0] p2_high_next = x2 * y2_high;
    wire signed [24:0] p3_low_next = x3 * y3_low;
    wire signed [23:0] p3_high_next = x3 * y3_high;

    reg  signed [24:0] p0_low;
    reg  signed [23:0] p0_high;
    reg  signed [24:0] p1_low;
    reg  signed [23:0] p1_high;
    reg  signed [24:0] p2_low;
    reg  signed [23:0] p2_high;
    reg  signed [24:0] p3_low;
    reg  signed [23:0] p3_high;
    reg         [31:0] top_b;
    reg         [31:0] diff_b;
    reg                square_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_low <= 25'sd0;
            p0_high <= 24'sd0;
            p1_low <= 25'sd0;
            p1_high <= 24'sd0;
            p2_low <= 25'sd0;
            p2_high <= 24'sd0;
            p3_low <= 25'sd0;
            p3_high <= 24'sd0;
            top_b <= 32'd0;
            diff_b <= 32'd0;
            square_b <= 1'b0;
        end else begin
            p0_low <= p0_low_next;
            p0_high <= p0_high_next;
            p1_low <= p1_low_next;
            p1_high <= p1_high_next;
            p2_low <= p2_low_next;
            p2_high <= p2_high_next;
            p3_low <= p3_low_next;
            p3_high <= p3_high_next;
            top_b <= {sum_re_a, sum_im_a};
            diff_b <= {diff_re_a, diff_im_a};
            square_b <= square_a;
        end
    end

    // full products
    wire signed [31:0] p0 = {{7{p0_low[24]}}, p0_low} + {p0_high, 8'd0};
    wire signed [31:0] p1 = {{7{p1_low[24]}}, p1_low} + {p1_high, 8'd0};
    wire signed [31:0] p2 = {{7{p2_low[24]}}, p2_low} + {p2_high, 8'd0};
    wire signed [31:0] p3 = {{7{p3_low[24]}}, p3_low} + {p3_high, 8'd0};

    // Rotation: re = p0 - p1 + 2^14, im = p2 + p3 + 2^14. Squares: re and im
    // become the two powers p0 + p1 and p2 + p3. The subtraction is done as
    // p0 + ~p1 + 1, with the 1 folded into the rounding constant. Every sum
    // fits in 32 bits.
    wire [31:0] p1_term = square_b ? p1 : ~p1;
    wire [31:0] re_round = square_b ? 32'd0 : 32'd16385;
    wire [31:0] im_round = square_b ? 32'd0 : 32'd16384;
    wire [31:0] re_sum = p0 + p1_term + re_round;
    wire [31:0] im_sum = p2 + p3 + im_round;

    assign top_out = top_b;
    assign bottom_out = square_b ? diff_b : {re_sum[30:15], im_sum[30:15]};
    assign power_top = re_sum;
    assign power_bottom = im_sum;

endmodule
