// 256-point radix-2 DIF FFT engine with two butterfly lanes and four banks
//
// A frame runs as 8 passes of 64 groups, one group (two butterflies, four
// points) per cycle. Pass 1 reads the window from the ring and pads it with
// zeros, passes 2 to 8 work in place on the frame's slot in the banks, and
// pass 8 also streams the squared magnitudes to the discriminator. The next
// frame's pass 1 follows pass 8 after two idle issue cycles, and the finished
// frame is read back while it runs.
//
// Group pipeline:
//   S-2 ring read request (pass 1)
//   S0 issue
//   S1 bank read addresses
//   S2 bank read
//   S3 macro output into the capture registers, twiddle index, ring word
//      into the engine's input register
//   S4 read crossbar, shift, sum and difference, twiddle lookup
//   S5 partial products
//   S6 lane results, write crossbar into the write data registers
//   S7 bank write, block exponent flags
module fft_engine #(
    parameter NUM_CHANNELS = 48
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cg_force,
    input  wire        scan_en,

    // dispatch
    input  wire        disp_valid,
    input  wire [7:0]  disp_channel,
    input  wire [5:0]  disp_start,
    output wire        disp_ready,
    output reg         ring_release,

    // ring read
    output reg         ring_rd_en,
    output reg  [3:0]  ring_rd_macro,
    output reg  [7:0]  ring_rd_addr,
    input  wire [63:0] ring_rd_data,

    // discriminator stream
    output reg         frame_start,
    output reg  [7:0]  frame_channel,
    output reg  [1:0]  frame_slot,
    output reg         sq_valid,
    output reg  [31:0] sq_mag0,
    output reg  [31:0] sq_mag1,
    output reg  [31:0] sq_mag2,
    output reg  [31:0] sq_mag3,
    output reg  [7:0]  sq_bin0,
    output reg  [7:0]  sq_bin1,
    output reg  [7:0]  sq_bin2,
    output reg  [7:0]  sq_bin3,
    output reg         frame_done,
    output reg  [3:0]  frame_exponent,

    // readback
    input  wire        rb_req,
    input  wire [7:0]  rb_bin,
    output wire        rb_ack,
    output reg         rb_valid,
    output reg  [31:0] rb_data,
    input  wire        disc_busy,

    // status
    output reg         engine_busy,
    output wire        engine_idle,

    // memory BIST
    input  wire        bist_en,
    input  wire        bist_port,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_clear,
    output wire [3:0]  bist_fail
);

    localparam [1:0] SEQ_IDLE = 2'd0;
    localparam [1:0] SEQ_ISSUE = 2'd1;
    localparam [1:0] SEQ_GAP = 2'd2;

    // Idle issue cycles between passes: the last group of a pass is written
    // in S7, and the first read of the next pass (S2) must come after it.
    localparam [2:0] PASS_GAP = 3'd5;

    // Idle issue cycles at the start of a frame. A ring word reaches the
    // crossbar five cycles after its request (request, macro, capture, ring
    // output and engine input registers), so the ring reads run two cycles
    // ahead of the groups of pass 1.
    localparam [2:0] RING_LEAD = 3'd2;

    // read select codes of the crossbar
    localparam [2:0] FROM_RING_LOW = 3'd4;
    localparam [2:0] FROM_RING_HIGH = 3'd5;
    localparam [2:0] FROM_ZERO = 3'd7;

    localparam STAGE_BITS = 13;

    // sequencer
    reg  [1:0] seq_state;
    reg  [2:0] seq_pass;
    reg  [5:0] seq_group;
    reg  [2:0] gap_count;

    reg  [7:0] cur_channel;
    reg  [5:0] cur_start;
    reg  [1:0] cur_slot;
    reg  [1:0] frame_count;

    wire issuing = (seq_state == SEQ_ISSUE);
    wire pass_last = issuing & (seq_group == 6'd63);
    wire frame_last = pass_last & (seq_pass == 3'd7);
    wire gap_over = (gap_count == 3'd0);
    // Pass 2 waits until the discriminator has read the previous frame back.
    wire gap_hold = (seq_pass == 3'd1) & disc_busy;

    assign disp_ready = (seq_state == SEQ_IDLE) | frame_last;

    wire disp_take = disp_valid & disp_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= SEQ_IDLE;
            seq_pass <= 3'd0;
            seq_group <= 6'd0;
            gap_count <= 3'd0;
        end else begin
            case (seq_state)
                SEQ_IDLE: begin
                    if (disp_take) begin
                        seq_state <= SEQ_GAP;
                        seq_pass <= 3'd0;
                        seq_group <= 6'd0;
                        gap_count <= RING_LEAD - 3'd1;
                    end
                end
                SEQ_ISSUE: begin
                    seq_group <= seq_group + 6'd1;
                    if (frame_last) begin
                        seq_pass <= 3'd0;
                        if (disp_take) begin
                            seq_state <= SEQ_GAP;
                            gap_count <= RING_LEAD - 3'd1;
                        end else begin
                            seq_state <= SEQ_IDLE;
                        end
                    end else if (pass_last) begin
                        seq_state <= SEQ_GAP;
                        seq_pass <= seq_pass + 3'd1;
                        gap_count <= PASS_GAP - 3'd1;
                    end
                end
                SEQ_GAP: begin
                    if (!gap_over) begin
                        gap_count <= gap_count - 3'd1;
                    end else if (!gap_hold) begin
                        seq_state <= SEQ_ISSUE;
                    end
                end
                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // frame taken from the intake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_channel <= 8'd0;
            cur_start <= 6'd0;
            cur_slot <= 2'd0;
            frame_count <= 2'd0;
        end else if (disp_take) begin
            cur_channel <= disp_channel;
            cur_start <= disp_start;
            cur_slot <= frame_count;
            frame_count <= frame_count + 2'd1;
        end
    end

    // group descriptors S1..S7: {valid, pass, group, slot, odd start}
    wire [STAGE_BITS-1:0] stage0 = {issuing, seq_pass, seq_group, cur_slot, cur_start[0]};

    reg  [7*STAGE_BITS-1:0] stage_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_pipe <= {7*STAGE_BITS{1'b0}};
        end else begin
            stage_pipe <= {stage_pipe[6*STAGE_BITS-1:0], stage0};
        end
    end

    wire [STAGE_BITS-1:0] stage1 = stage_pipe[1*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage2 = stage_pipe[2*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage3 = stage_pipe[3*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage4 = stage_pipe[4*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage5 = stage_pipe[5*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage6 = stage_pipe[6*STAGE_BITS-1 -: STAGE_BITS];
    wire [STAGE_BITS-1:0] stage7 = stage_pipe[7*STAGE_BITS-1 -: STAGE_BITS];

    wire       s1_valid = stage1[12];
    wire [2:0] s1_pass = stage1[11:9];
    wire [5:0] s1_group = stage1[8:3];
    wire [1:0] s1_slot = stage1[2:1];
    wire       s1_odd = stage1[0];

    wire       s3_valid = stage3[12];
    wire [2:0] s3_pass = stage3[11:9];
    wire [5:0] s3_group = stage3[8:3];
    wire       s3_odd = stage3[0];

    wire       s4_valid = stage4[12];
    wire [2:0] s4_pass = stage4[11:9];

    wire       s5_valid = stage5[12];
    wire [2:0] s5_pass = stage5[11:9];
    wire [5:0] s5_group = stage5[8:3];
    wire [1:0] s5_slot = stage5[2:1];

    wire       s6_valid = stage6[12];
    wire [2:0] s6_pass = stage6[11:9];
    wire [5:0] s6_group = stage6[8:3];
    wire [1:0] s6_slot = stage6[2:1];
    wire       s6_odd = stage6[0];

    wire       s7_valid = stage7[12];
    wire [2:0] s7_pass = stage7[11:9];
    wire [5:0] s7_group = stage7[8:3];
    wire [1:0] s7_slot = stage7[2:1];

    // S-2: ring read
    // Group g takes ring word ceil(start / 2) + g, so with an odd start the
    // low half of the word is window position 2g + 1.
    reg        ring_read;
    reg  [4:0] ring_word;

    wire [4:0] ring_base = cur_start[5:1] + {4'd0, cur_start[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read <= 1'b0;
            ring_word <= 5'd0;
        end else if (disp_take) begin
            ring_read <= 1'b1;
            ring_word <= 5'd0;
        end else if (ring_read) begin
            ring_word <= ring_word + 5'd1;
            if (ring_word == 5'd31) begin
                ring_read <= 1'b0;
            end
        end
    end

    // The macro is released in the cycle after the last read request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_rd_en <= 1'b0;
            ring_rd_macro <= 4'd0;
            ring_rd_addr <= 8'd0;
            ring_release <= 1'b0;
        end else begin
            ring_rd_en <= ring_read;
            if (ring_read) begin
                ring_rd_macro <= cur_channel[6:3];
                ring_rd_addr <= {cur_channel[2:0], ring_word + ring_base};
            end
            ring_release <= ring_rd_en & ~ring_read;
        end
    end

    // S1: bank read addresses, shared with the readback
    wire [7:0] read_point0;
    wire [7:0] read_point1;
    wire [7:0] read_point2;
    wire [7:0] read_point3;
    wire [1:0] read_bank0;
    wire [1:0] read_bank1;
    wire [1:0] read_bank2;
    wire [1:0] read_bank3;

    fft_points u_read_points (
        .pass_index (s1_pass),
        .group      (s1_group),
        .odd_start  (s1_odd),
        .point0     (read_point0),
        .point1     (read_point1),
        .point2     (read_point2),
        .point3     (read_point3),
        .bank0      (read_bank0),
        .bank1      (read_bank1),
        .bank2      (read_bank2),
        .bank3      (read_bank3)
    );

    wire read_group = s1_valid & (s1_pass != 3'd0);
    wire ring_group = s1_valid & (s1_pass == 3'd0) & ~s1_group[5];

    reg  [1:0] done_slot;

    wire [7:0] rb_point = {rb_bin[0], rb_bin[1], rb_bin[2], rb_bin[3], rb_bin[4], rb_bin[5], rb_bin[6], rb_bin[7]};
    wire [1:0] rb_bank = {^rb_point[7:1], rb_point[0]};

    // A readback takes any cycle without a bank read in S1, even between the
    // passes of the next frame, because that frame lives in another slot.
    assign rb_ack = rb_req & ~read_group;

    // operand sources, carried to S4
    reg  [11:0] read_select_next;
    reg  [11:0] read_select_s2;
    reg  [11:0] read_select_s3;
    reg  [11:0] read_select_s4;

    always @(*) begin
        if (read_group) begin
            read_select_next = {1'b0, read_bank3, 1'b0, read_bank2, 1'b0, read_bank1, 1'b0, read_bank0};
        end else if (ring_group) begin
            read_select_next = {FROM_ZERO, FROM_RING_HIGH, FROM_ZERO, FROM_RING_LOW};
        end else begin
            read_select_next = {FROM_ZERO, FROM_ZERO, FROM_ZERO, FROM_ZERO};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_s2 <= {4{FROM_ZERO}};
            read_select_s3 <= {4{FROM_ZERO}};
            read_select_s4 <= {4{FROM_ZERO}};
        end else begin
            read_select_s2 <= read_select_next;
            read_select_s3 <= read_select_s2;
            read_select_s4 <= read_select_s3;
        end
    end

    // readback pipeline, rb_valid four cycles after rb_ack
    reg        rb_s2;
    reg        rb_s3;
    reg        rb_s4;
    reg  [1:0] rb_bank_s2;
    reg  [1:0] rb_bank_s3;
    reg  [1:0] rb_bank_s4;

    wire [31:0] readback_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_s2 <= 1'b0;
            rb_s3 <= 1'b0;
            rb_s4 <= 1'b0;
            rb_bank_s2 <= 2'd0;
            rb_bank_s3 <= 2'd0;
            rb_bank_s4 <= 2'd0;
            rb_valid <= 1'b0;
            rb_data <= 32'd0;
        end else begin
            rb_s2 <= rb_ack;
            rb_s3 <= rb_s2;
            rb_s4 <= rb_s3;
            rb_bank_s2 <= rb_bank;
            rb_bank_s3 <= rb_bank_s2;
            rb_bank_s4 <= rb_bank_s3;
            rb_valid <= rb_s4;
            if (rb_s4) begin
                rb_data <= readback_word;
            end
        end
    end

    // S3: twiddle index m = (top point << s) mod 128 for each lane
    wire [7:0] twiddle_point0;
    wire [7:0] twiddle_point2;

    fft_points u_twiddle_points (
        .pass_index (s3_pass),
        .group      (s3_group),
        .odd_start  (s3_odd),
        .point0     (twiddle_point0),
        .point1     (),
        .point2     (twiddle_point2),
        .point3     (),
        .bank0      (),
        .bank1      (),
        .bank2      (),
        .bank3      ()
    );

    wire [7:0] twiddle_shifted0 = twiddle_point0 << s3_pass;
    wire [7:0] twiddle_shifted1 = twiddle_point2 << s3_pass;

    // S3: block exponent of the pass, from the previous pass's output flags
    reg        over_8k;
    reg        over_16k;
    reg  [1:0] pass_shift;
    reg  [3:0] exponent_sum;

    reg  [1:0] pass_shift_next;

    always @(*) begin
        if (s3_pass == 3'd0) begin
            pass_shift_next = 2'd1;
        end else if (over_16k) begin
            pass_shift_next = 2'd2;
        end else if (over_8k) begin
            pass_shift_next = 2'd1;
        end else begin
            pass_shift_next = 2'd0;
        end
    end

    wire pass_begin = s3_valid & (s3_group == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_shift <= 2'd1;
            exponent_sum <= 4'd0;
            frame_exponent <= 4'd0;
        end else if (pass_begin) begin
            pass_shift <= pass_shift_next;
            if (s3_pass == 3'd0) begin
                exponent_sum <= 4'd1;
            end else begin
                exponent_sum <= exponent_sum + {2'd0, pass_shift_next};
            end
            if (s3_pass == 3'd7) begin
                frame_exponent <= exponent_sum + {2'd0, pass_shift_next};
            end
        end
    end

    // lanes, crossbar and twiddle table on the gated clock
    wire lane_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (cg_force | engine_busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // S3: ring word into the engine
    reg  [63:0] ring_data_s4;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_data_s4 <= 64'd0;
        end else begin
            ring_data_s4 <= ring_rd_data;
        end
    end

    wire [15:0] w0_re;
    wire [15:0] w0_im;
    wire [15:0] w1_re;
    wire [15:0] w1_im;

    fft_twiddle u_twiddle (
        .clk    (lane_clk),
        .rst_n  (rst_n),
        .index0 (twiddle_shifted0[6:0]),
        .index1 (twiddle_shifted1[6:0]),
        .w0_re  (w0_re),
        .w0_im  (w0_im),
        .w1_re  (w1_re),
        .w1_im  (w1_im)
    );

    wire [127:0] bank_rdata;
    wire [127:0] operand;
    wire [127:0] result;
    wire [127:0] bank_wdata;
    wire [7:0]   write_select;

    fft_xbar u_xbar (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .bank_rdata    (bank_rdata),
        .ring_data     (ring_data_s4),
        .read_select   (read_select_s4),
        .operand       (operand),
        .readback_bank (rb_bank_s4),
        .readback_word (readback_word),
        .result        (result),
        .write_select  (write_select),
        .bank_wdata    (bank_wdata)
    );

    wire        s4_square = s4_valid & (s4_pass == 3'd7);
    wire [31:0] power0;
    wire [31:0] power1;
    wire [31:0] power2;
    wire [31:0] power3;

    fft_lane u_lane0 (
        .clk          (lane_clk),
        .rst_n        (rst_n),
        .top_in       (operand[31:0]),
        .bottom_in    (operand[63:32]),
        .shift        (pass_shift),
        .square       (s4_square),
        .twiddle_re   (w0_re),
        .twiddle_im   (w0_im),
        .top_out      (result[31:0]),
        .bottom_out   (result[63:32]),
        .power_top    (power0),
        .power_bottom (power1)
    );

    fft_lane u_lane1 (
        .clk          (lane_clk),
        .rst_n        (rst_n),
        .top_in       (operand[95:64]),
        .bottom_in    (operand[127:96]),
        .shift        (pass_shift),
        .square       (s4_square),
        .twiddle_re   (w1_re),
        .twiddle_im   (w1_im),
        .top_out      (result[95:64]),
        .bottom_out   (result[127:96]),
        .power_top    (power2),
        .power_bottom (power3)
    );

    // S5: frame start, one cycle ahead of the first squares
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_channel <= 8'd0;
            frame_slot <= 2'd0;
        end else begin
            frame_start <= s5_valid & (s5_pass == 3'd7) & (s5_group == 6'd0);
            if (s5_valid && s5_pass == 3'd7 && s5_group == 6'd0) begin
                frame_channel <= cur_channel;
                frame_slot <= s5_slot;
            end
        end
    end

    // S6: bank write addresses and the squares of pass 8
    wire [7:0] write_point0;
    wire [7:0] write_point1;
    wire [7:0] write_point2;
    wire [7:0] write_point3;
    wire [1:0] write_bank0;
    wire [1:0] write_bank1;
    wire [1:0] write_bank2;
    wire [1:0] write_bank3;

    fft_points u_write_points (
        .pass_index (s6_pass),
        .group      (s6_group),
        .odd_start  (s6_odd),
        .point0     (write_point0),
        .point1     (write_point1),
        .point2     (write_point2),
        .point3     (write_point3),
        .bank0      (write_bank0),
        .bank1      (write_bank1),
        .bank2      (write_bank2),
        .bank3      (write_bank3)
    );

    wire s6_square = s6_valid & (s6_pass == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_valid <= 1'b0;
            sq_mag0 <= 32'd0;
            sq_mag1 <= 32'd0;
            sq_mag2 <= 32'd0;
            sq_mag3 <= 32'd0;
            sq_bin0 <= 8'd0;
            sq_bin1 <= 8'd0;
            sq_bin2 <= 8'd0;
            sq_bin3 <= 8'd0;
        end else begin
            sq_valid <= s6_square;
            if (s6_square) begin
                sq_mag0 <= power0;
                sq_mag1 <= power1;
                sq_mag2 <= power2;
                sq_mag3 <= power3;
                sq_bin0 <= {write_point0[0], write_point0[1], write_point0[2], write_point0[3], write_point0[4], write_point0[5], write_point0[6], write_point0[7]};
                sq_bin1 <= {write_point1[0], write_point1[1], write_point1[2], write_point1[3], write_point1[4], write_point1[5], write_point1[6], write_point1[7]};
                sq_bin2 <= {write_point2[0], write_point2[1], write_point2[2], write_point2[3], write_point2[4], write_point2[5], write_point2[6], write_point2[7]};
                sq_bin3 <= {write_point3[0], write_point3[1], write_point3[2], write_point3[3], write_point3[4], write_point3[5], write_point3[6], write_point3[7]};
            end
        end
    end

    // S7: block exponent flags over the four words written
    wire [7:0] half_over_8k;
    wire [7:0] half_over_16k;

    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_half
            wire signed [15:0] value = bank_wdata[16*h +: 16];
            assign half_over_8k[h] = (value > 16'sd8191) | (value < -16'sd8191);
            assign half_over_16k[h] = (value > 16'sd16383) | (value < -16'sd16383);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            over_8k <= 1'b0;
            over_16k <= 1'b0;
            frame_done <= 1'b0;
            done_slot <= 2'd0;
        end else begin
            if (s7_valid && s7_group == 6'd0) begin
                over_8k <= |half_over_8k;
                over_16k <= |half_over_16k;
            end else if (s7_valid) begin
                over_8k <= over_8k | (|half_over_8k);
                over_16k <= over_16k | (|half_over_16k);
            end
            frame_done <= s7_valid & (s7_pass == 3'd7) & (s7_group == 6'd63);
            if (s7_valid && s7_pass == 3'd7 && s7_group == 6'd63) begin
                done_slot <= s7_slot;
            end
        end
    end

    // status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
        end else begin
            engine_busy <= disp_take | (seq_state != SEQ_IDLE) | s1_valid | stage2[12] | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;
        end
    end

    assign engine_idle = ~engine_busy & ~rb_req & ~rb_s2 & ~rb_s3 & ~rb_s4 & ~rb_valid;

    // banks
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            // S1 read address
            wire [3:0] read_hit = {read_bank3 == BANK, read_bank2 == BANK, read_bank1 == BANK, read_bank0 == BANK};
            wire [5:0] read_word = ({6{read_hit[0]}} & read_point0[7:2]) | ({6{read_hit[1]}} & read_point1[7:2]) | ({6{read_hit[2]}} & read_point2[7:2]) | ({6{read_hit[3]}} & read_point3[7:2]);
            wire       readback_here = rb_ack & (rb_bank == BANK);

            reg        rd_en;
            reg  [7:0] rd_addr;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rd_en <= 1'b0;
                    rd_addr <= 8'd0;
                end else begin
                    rd_en <= read_group | readback_here;
                    if (read_group) begin
                        rd_addr <= {s1_slot, read_word};
                    end else if (readback_here) begin
                        rd_addr <= {done_slot, rb_point[7:2]};
                    end
                end
            end

            // S6 write address and crossbar source
            wire [3:0] write_hit = {write_bank3 == BANK, write_bank2 == BANK, write_bank1 == BANK, write_bank0 == BANK};
            wire [5:0] write_word = ({6{write_hit[0]}} & write_point0[7:2]) | ({6{write_hit[1]}} & write_point1[7:2]) | ({6{write_hit[2]}} & write_point2[7:2]) | ({6{write_hit[3]}} & write_point3[7:2]);

            assign write_select[2*b +: 2] = {write_hit[3] | write_hit[2], write_hit[3] | write_hit[1]};

            reg        wr_en;
            reg  [7:0] wr_addr;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_en <= 1'b0;
                    wr_addr <= 8'd0;
                end else begin
                    wr_en <= s6_valid;
                    if (s6_valid) begin
                        wr_addr <= {s6_slot, write_word};
                    end
                end
            end

            sram_tp_256x32 u_bank (
                .clk        (clk),
                .rst_n      (rst_n),
                .rd_en      (rd_en),
                .rd_addr    (rd_addr),
                .rdata      (bank_rdata[32*b +: 32]),
                .wr_en      (wr_en),
                .wr_addr    (wr_addr),
                .wdata      (bank_wdata[32*b +: 32]),
                .bist_en    (bist_en),
                .bist_port  (bist_port),
                .bist_we    (bist_we),
                .bist_re    (bist_re),
                .bist_addr  (bist_addr),
                .bist_data  (bist_data),
                .bist_check (bist_check),
                .bist_clear (bist_clear),
                .bist_fail  (bist_fail[b])
            );

            // Every point of a group has a bank of its own, so each bank
            // matches exactly one point, and a bank never reads and writes
            // one word in the same cycle.
            always @(posedge clk) begin
                if (rst_n) begin
                    if (read_group) begin
                        assert (read_hit == 4'b0001 || read_hit == 4'b0010 || read_hit == 4'b0100 || read_hit == 4'b1000)
                            else $error("fft_engine: bank %0d read by %b in one group", b, read_hit);
                    end
                    if (s6_valid) begin
                        assert (write_hit == 4'b0001 || write_hit == 4'b0010 || write_hit == 4'b0100 || write_hit == 4'b1000)
                            else $error("fft_engine: bank %0d written by %b in one group", b, write_hit);
                    end
                    if (rd_en && wr_en) begin
                        assert (rd_addr != wr_addr)
                            else $error("fft_engine: bank %0d reads and writes word %0d in one cycle", b, rd_addr);
                    end
                end
            end
        end
    endgenerate

    // A pass reads only after the previous pass has written its last group:
    // when a bank read is set up in S1, no group of another pass or frame
    // may still be in S2..S6, where it would be written too late.
    wire [4:0] stale_write;

    assign stale_write[0] = stage2[12] & (stage2[11:1] != {s1_pass, stage2[8:3], s1_slot});
    assign stale_write[1] = stage3[12] & (stage3[11:1] != {s1_pass, stage3[8:3], s1_slot});
    assign stale_write[2] = stage4[12] & (stage4[11:1] != {s1_pass, stage4[8:3], s1_slot});
    assign stale_write[3] = stage5[12] & (stage5[11:1] != {s1_pass, stage5[8:3], s1_slot});
    assign stale_write[4] = stage6[12] & (stage6[11:1] != {s1_pass, stage6[8:3], s1_slot});

    always @(posedge clk) begin
        if (rst_n) begin
            if (read_group) begin
                assert (stale_write == 5'd0)
                    else $error("fft_engine: pass %0d reads before the previous pass is written", s1_pass + 1);
            end
            if (disp_take) begin
                assert (disp_channel < NUM_CHANNELS)
                    else $error("fft_engine: dispatch of channel %0d", disp_channel);
            end
        end
    end

endmodule
