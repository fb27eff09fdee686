// Iterative CORDIC vectoring, 14 iterations, phase in units of 2^-16 cycle

module disc_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [15:0] x_in,
    input  wire [15:0] y_in,
    output reg         done,
    output reg  [15:0] phase
);

    reg signed [19:0] x;
    reg signed [19:0] y;
    reg         [3:0] step;
    reg               busy;
    reg        [15:0] angle;

    wire signed [19:0] x_wide = {{4{x_in[15]}}, x_in};
    wire signed [19:0] y_wide = {{4{y_in[15]}}, y_in};

    wire signed [19:0] x_shifted = x >>> step;
    wire signed [19:0] y_shifted = y >>> step;

    // atan(2^-i) table
    always @(*) begin
        case (step)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            4'd13:   angle = 16'd1;
            default: angle = 16'd0;
        endcase
    end

    // Fold the left half-plane onto the right one first, so 20 bits
    // hold x = -32768 after negation and the gain of 1.65.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 20'sd0;
            y <= 20'sd0;
            phase <= 16'd0;
            step <= 4'd0;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (load) begin
            x <= x_in[15] ? -x_wide : x_wide;
            y <= x_in[15] ? -y_wide : y_wide;
            phase <= x_in[15] ? 16'h8000 : 16'h0000;
            step <= 4'd0;
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            if (!y[19]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                phase <= phase + angle;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                phase <= phase - angle;
            end
            step <= step + 4'd1;
            busy <= (step != 4'd13);
            done <= (step == 4'd13);
        end else begin
            done <= 1'b0;
        end
    end

endmodule
