// Frequency discriminator. While pass 8 streams out the squared magnitudes we
// register them, reduce each group of four to its largest {P, ~bin} over two
// compare stages and keep a running maximum of the groups, so the peak k0 goes
// to the lowest bin on a tie. After frame_done we read X[k0], X[k0-1] and
// X[k0+1] back from the engine, start the CORDIC phase on X[k0] and square the
// two neighbours on one shared squarer (P0 is the peak's own P), then divide
// for the interpolation.

module discriminator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cg_force,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire [7:0]  frame_channel,
    input  wire        sq_valid,
    input  wire [31:0] sq_mag0,
    input  wire [31:0] sq_mag1,
    input  wire [31:0] sq_mag2,
    input  wire [31:0] sq_mag3,
    input  wire [7:0]  sq_bin0,
    input  wire [7:0]  sq_bin1,
    input  wire [7:0]  sq_bin2,
    input  wire [7:0]  sq_bin3,
    input  wire        frame_done,
    input  wire [3:0]  frame_exponent,

    output reg         rb_req,
    output reg  [7:0]  rb_bin,
    input  wire        rb_ack,
    input  wire        rb_valid,
    input  wire [31:0] rb_data,

    output reg         res_valid,
    output reg  [7:0]  res_channel,
    output reg  [17:0] res_error,
    output reg  [15:0] res_phase,
    output reg  [3:0]  res_exponent,
    output reg         res_zero,

    output reg         disc_busy,
    output wire        disc_idle
);

    localparam [39:0] KEY_EMPTY = {32'd0, 8'hFF};

    wire        gated_clk;

    reg         input_valid;
    reg  [39:0] input_key0;
    reg  [39:0] input_key1;
    reg  [39:0] input_key2;
    reg  [39:0] input_key3;
    reg         input_done;
    reg         pair_valid;
    reg  [39:0] pair_first;
    reg  [39:0] pair_second;
    reg         pair_done;
    reg         group_valid;
    reg  [39:0] group_key;
    reg         group_done;
    reg  [39:0] running_key;
    reg   [7:0] stream_channel;

    reg   [7:0] frame_channel_held;
    reg   [3:0] frame_exponent_held;
    reg   [7:0] peak_bin;
    reg  [31:0] peak_power;
    reg         computing;

    reg   [1:0] request_count;
    reg   [1:0] response_count;
    reg  [31:0] point_center;
    reg  [31:0] point_minus;
    reg  [31:0] point_plus;
    reg         center_loaded;
    reg         have_minus;
    reg         have_plus;

    reg   [2:0] square_step;
    reg         square_issued;
    reg   [1:0] square_issued_tag;
    reg         square_ready;
    reg   [1:0] square_ready_tag;
    reg  [31:0] square_first;
    reg  [31:0] power_minus;
    reg  [31:0] power_plus;
    reg         minus_done;
    reg         plus_done;
    reg  [32:0] twice_peak_less_minus;

    reg         interpolation_negative;
    reg         divide_ready;
    reg         phase_ready;

    wire [15:0] square_operand;
    wire [31:0] square;
    wire        divide_done;
    wire  [7:0] quotient;
    wire        cordic_done;
    wire [15:0] cordic_phase;

    // clock gate
    wire search_busy = input_valid || pair_valid || group_valid || input_done || pair_done || group_done;

    assign disc_idle = !(search_busy || disc_busy || computing || res_valid);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (cg_force | frame_start | sq_valid | frame_done | !disc_idle),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Peak search, input registers. They load in every cycle, so no enable
    // sits on the long wires from the engine, and input_valid marks the keys
    // that the pair stage takes.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_key0 <= KEY_EMPTY;
            input_key1 <= KEY_EMPTY;
            input_key2 <= KEY_EMPTY;
            input_key3 <= KEY_EMPTY;
        end else begin
            input_valid <= sq_valid;
            input_key0 <= {sq_mag0, ~sq_bin0};
            input_key1 <= {sq_mag1, ~sq_bin1};
            input_key2 <= {sq_mag2, ~sq_bin2};
            input_key3 <= {sq_mag3, ~sq_bin3};
        end
    end

    // peak search, pairs
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_first <= KEY_EMPTY;
            pair_second <= KEY_EMPTY;
        end else begin
            pair_valid <= input_valid;
            if (input_valid) begin
                pair_first <= (input_key1 > input_key0) ? input_key1 : input_key0;
                pair_second <= (input_key3 > input_key2) ? input_key3 : input_key2;
            end
        end
    end

    // peak search, group of four
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_key <= KEY_EMPTY;
        end else begin
            group_valid <= pair_valid;
            if (pair_valid) begin
                group_key <= (pair_second > pair_first) ? pair_second : pair_first;
            end
        end
    end

    // Peak search, running maximum. frame_done travels through the same three
    // stages as the squares, so it may come with the last sq_valid but never
    // before it.
    wire [39:0] best_key = (group_valid && group_key > running_key) ? group_key : running_key;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_done <= 1'b0;
            pair_done <= 1'b0;
            group_done <= 1'b0;
            running_key <= KEY_EMPTY;
        end else begin
            input_done <= frame_done;
            pair_done <= input_done;
            group_done <= pair_done;
            if (group_done) begin
                running_key <= KEY_EMPTY;
            end else begin
                running_key <= best_key;
            end
        end
    end

    // The next frame_start can come with or right after frame_done, so the
    // channel is copied at frame_done and not at the peak capture.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_channel <= 8'd0;
            frame_channel_held <= 8'd0;
            frame_exponent_held <= 4'd0;
        end else begin
            if (frame_done) begin
                frame_channel_held <= stream_channel;
                frame_exponent_held <= frame_exponent;
            end
            if (frame_start) begin
                stream_channel <= frame_channel;
            end
        end
    end

    // Readback requests k0, k0-1, k0+1. A request is taken in a cycle where
    // rb_req and rb_ack are both high, and rb_bin moves on in the next one.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_bin <= 8'd0;
            peak_power <= 32'd0;
            rb_req <= 1'b0;
            rb_bin <= 8'd0;
            request_count <= 2'd0;
        end else if (group_done) begin
            peak_bin <= ~best_key[7:0];
            peak_power <= best_key[39:8];
            rb_req <= 1'b1;
            rb_bin <= ~best_key[7:0];
            request_count <= 2'd0;
        end else if (rb_req && rb_ack) begin
            rb_req <= (request_count != 2'd2);
            rb_bin <= (request_count == 2'd0) ? peak_bin - 8'd1 : peak_bin + 8'd1;
            request_count <= request_count + 2'd1;
        end
    end

    // readback responses, in request order
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            disc_busy <= 1'b0;
            response_count <= 2'd0;
            point_center <= 32'd0;
            point_minus <= 32'd0;
            point_plus <= 32'd0;
            center_loaded <= 1'b0;
        end else begin
            center_loaded <= 1'b0;
            if (frame_done) begin
                disc_busy <= 1'b1;
                response_count <= 2'd0;
            end else if (rb_valid) begin
                case (response_count)
                    2'd0: begin
                        point_center <= rb_data;
                        center_loaded <= 1'b1;
                    end
                    2'd1: begin
                        point_minus <= rb_data;
                    end
                    default: begin
                        point_plus <= rb_data;
                        disc_busy <= 1'b0;
                    end
                endcase
                response_count <= response_count + 2'd1;
            end
        end
    end

    // neighbour squares: re-, im-, re+, im+ on one squarer
    wire square_issue = (square_step == 3'd0 && have_minus) ||
                        (square_step == 3'd1) ||
                        (square_step == 3'd2 && have_plus) ||
                        (square_step == 3'd3);

    assign square_operand = square_step[1] ?
                            (square_step[0] ? point_plus[15:0] : point_plus[31:16]) :
                            (square_step[0] ? point_minus[15:0] : point_minus[31:16]);

    disc_squarer u_squarer (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .operand (square_operand),
        .square  (square)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            have_minus <= 1'b0;
            have_plus <= 1'b0;
            square_step <= 3'd4;
            square_issued <= 1'b0;
            square_issued_tag <= 2'd0;
            square_ready <= 1'b0;
            square_ready_tag <= 2'd0;
        end else begin
            if (group_done) begin
                have_minus <= 1'b0;
                have_plus <= 1'b0;
                square_step <= 3'd0;
            end else begin
                if (rb_valid && response_count == 2'd1) begin
                    have_minus <= 1'b1;
                end
                if (rb_valid && response_count == 2'd2) begin
                    have_plus <= 1'b1;
                end
                if (square_issue) begin
                    square_step <= square_step + 3'd1;
                end
            end
            square_issued <= square_issue;
            square_issued_tag <= square_step[1:0];
            square_ready <= square_issued;
            square_ready_tag <= square_issued_tag;
        end
    end

    // neighbour powers and 2*P0 - P-
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_first <= 32'd0;
            power_minus <= 32'd0;
            power_plus <= 32'd0;
            minus_done <= 1'b0;
            plus_done <= 1'b0;
            twice_peak_less_minus <= 33'd0;
        end else begin
            minus_done <= 1'b0;
            plus_done <= 1'b0;
            if (square_ready) begin
                case (square_ready_tag)
                    2'd1: begin
                        power_minus <= square_first + square;
                        minus_done <= 1'b1;
                    end
                    2'd3: begin
                        power_plus <= square_first + square;
                        plus_done <= 1'b1;
                    end
                    default: begin
                        square_first <= square;
                    end
                endcase
            end
            if (minus_done) begin
                twice_peak_less_minus <= {peak_power, 1'b0} - {1'b0, power_minus};
            end
        end
    end

    // interpolation divide
    wire [32:0] num_up = {1'b0, power_plus} - {1'b0, power_minus};
    wire [31:0] num_down = power_minus - power_plus;
    wire [32:0] den_half = twice_peak_less_minus - {1'b0, power_plus};
    wire [31:0] num_magnitude = num_up[32] ? num_down : num_up[31:0];

    disc_divider u_divider (
        .clk      (gated_clk),
        .rst_n    (rst_n),
        .load     (plus_done),
        .dividend (num_magnitude),
        .divisor  ({den_half, 1'b0}),
        .done     (divide_done),
        .quotient (quotient)
    );

    // phase at the peak
    disc_cordic u_cordic (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .load  (center_loaded),
        .x_in  (point_center[31:16]),
        .y_in  (point_center[15:0]),
        .done  (cordic_done),
        .phase (cordic_phase)
    );

    // result
    wire        result_now = (divide_done || divide_ready) && (cordic_done || phase_ready);
    wire  [8:0] delta = interpolation_negative ? -{1'b0, quotient} : {1'b0, quotient};
    wire [17:0] error = {{2{peak_bin[7]}}, peak_bin, 8'd0} + {{9{delta[8]}}, delta};
    wire        zero = (peak_power == 32'd0);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            computing <= 1'b0;
            interpolation_negative <= 1'b0;
            divide_ready <= 1'b0;
            phase_ready <= 1'b0;
            res_valid <= 1'b0;
            res_channel <= 8'd0;
            res_error <= 18'd0;
            res_phase <= 16'd0;
            res_exponent <= 4'd0;
            res_zero <= 1'b0;
        end else begin
            res_valid <= 1'b0;
            if (group_done) begin
                computing <= 1'b1;
            end
            if (plus_done) begin
                interpolation_negative <= num_up[32];
            end
            if (result_now) begin
                computing <= 1'b0;
                divide_ready <= 1'b0;
                phase_ready <= 1'b0;
                res_valid <= 1'b1;
                res_channel <= frame_channel_held;
                res_error <= error;
                res_phase <= zero ? 16'd0 : cordic_phase;
                res_exponent <= frame_exponent_held;
                res_zero <= zero;
            end else begin
                if (divide_done) begin
                    divide_ready <= 1'b1;
                end
                if (cordic_done) begin
                    phase_ready <= 1'b1;
                end
            end
        end
    end

endmodule
