// Points and banks of one butterfly group (two lanes, four points)
//
// Lane 0 works on points 0 (top) and 1 (bottom), lane 1 on points 2 and 3.
// Pass 1 takes the two subsums of one ring word. With an odd window start the
// low half of the word holds the odd window position, so lane 0 gets n0 = 2g+1
// and lane 1 gets n0+1 (wrapping 63 to 0). Pass 8 walks the groups in
// bit-reversed order so that bin0..3 of the squares come out as g, g+128, g+64
// and g+192.
module fft_points (
    input  wire [2:0] pass_index,
    input  wire [5:0] group,
    input  wire       odd_start,
    output reg  [7:0] point0,
    output reg  [7:0] point1,
    output reg  [7:0] point2,
    output reg  [7:0] point3,
    output wire [1:0] bank0,
    output wire [1:0] bank1,
    output wire [1:0] bank2,
    output wire [1:0] bank3
);

    wire [4:0] pair = group[4:0];
    wire [4:0] pair_next = pair + 5'd1;

    // top point of lane 0 and the span bit
    reg  [7:0] top;
    reg  [7:0] span;

    always @(*) begin
        case (pass_index)
            3'd1: top = {group[5], 1'b0, group[4:0], 1'b0};
            3'd2: top = {group[5:4], 1'b0, group[3:0], 1'b0};
            3'd3: top = {group[5:3], 1'b0, group[2:0], 1'b0};
            3'd4: top = {group[5:2], 1'b0, group[1:0], 1'b0};
            3'd5: top = {group[5:1], 1'b0, group[0], 1'b0};
            3'd6: top = {group[5:0], 2'b00};
            3'd7: top = {group[0], group[1], group[2], group[3], group[4], group[5], 2'b00};
            default: top = 8'd0;
        endcase
    end

    always @(*) begin
        case (pass_index)
            3'd0: span = 8'd128;
            3'd7: span = 8'd1;
            default: span = 8'd128 >> pass_index;
        endcase
    end

    always @(*) begin
        if (pass_index == 3'd0) begin
            if (group[5]) begin
                point0 = {2'b01, pair, 1'b0};
                point2 = {2'b01, pair, 1'b1};
            end else if (odd_start) begin
                point0 = {2'b00, pair, 1'b1};
                point2 = {2'b00, pair_next, 1'b0};
            end else begin
                point0 = {2'b00, pair, 1'b0};
                point2 = {2'b00, pair, 1'b1};
            end
        end else if (pass_index == 3'd7) begin
            point0 = top;
            point2 = top | 8'd2;
        end else begin
            point0 = top;
            point2 = top | 8'd1;
        end
        point1 = point0 | span;
        point3 = point2 | span;
    end

    // bank = {parity of bits 7..1, bit 0}
    assign bank0 = {^point0[7:1], point0[0]};
    assign bank1 = {^point1[7:1], point1[0]};
    assign bank2 = {^point2[7:1], point2[0]};
    assign bank3 = {^point3[7:1], point3[0]};

endmodule
