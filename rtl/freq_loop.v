// Second-order frequency loop. Each result reads its channel's state word
// {rate, freq} from the loop SRAM, adds e*ki to rate with saturation, adds
// rate and 16*e*kp, rounded once to freq's unit, to freq, writes the word back
// and queues the output frame. One 18x16 multiplier serves both gains in
// consecutive cycles.

module freq_loop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cg_force,
    input  wire        scan_en,

    input  wire [15:0] kp,
    input  wire [15:0] ki,
    input  wire        loop_hold,

    input  wire        res_valid,
    input  wire [7:0]  res_channel,
    input  wire [17:0] res_error,
    input  wire [15:0] res_phase,
    input  wire [3:0]  res_exponent,
    input  wire        res_zero,

    output wire        wr_en,
    output reg  [60:0] wr_data,
    input  wire        wr_full,

    output wire        cnt_update,
    output wire        cnt_tx_dropped,
    output wire        loop_idle,

    input  wire        bist_en,
    input  wire        bist_port,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_clear,
    output wire        bist_fail
);

    wire        gated_clk;
    wire [63:0] ram_rdata;

    reg         ram_en;
    reg         ram_we;
    reg   [7:0] ram_addr;
    reg  [63:0] ram_wdata;

    reg   [7:0] channel;
    reg  [17:0] error;
    reg  [15:0] phase;
    reg   [3:0] exponent;
    reg         zero;

    reg         stage1;
    reg         stage2;
    reg         stage3;
    reg         stage4;
    reg         stage5;
    reg         push;

    reg signed [26:0] low_part;
    reg signed [26:0] high_part;
    reg signed [34:0] product;

    reg  [31:0] freq_old;
    reg  [31:0] rate_new;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [38:0] step_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // clock gate
    assign loop_idle = !(stage1 || stage2 || stage3 || stage4 || stage5 || push);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (cg_force | res_valid | !loop_idle),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // state memory
    sram_sp_256x64 u_state_ram (
        .clk        (clk),
        .en         (ram_en),
        .we         (ram_we),
        .addr       (ram_addr),
        .wmask      ({64{1'b1}}),
        .wdata      (ram_wdata),
        .rdata      (ram_rdata),
        .bist_en    (bist_en),
        .bist_port  (bist_port),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // gain multiplier, ki in stage 1 and kp in stage 2
    wire        [15:0] gain = stage2 ? kp : ki;
    wire signed [17:0] error_signed = error;
    wire signed  [8:0] gain_low = {1'b0, gain[7:0]};
    wire signed  [8:0] gain_high = {1'b0, gain[15:8]};
    wire signed [26:0] partial_low = error_signed * gain_low;
    wire signed [26:0] partial_high = error_signed * gain_high;

    // product holds e * gain in full
    wire signed [34:0] product_sum = {high_part, 8'd0} + {{8{low_part[26]}}, low_part};

    // rate saturates at the signed 32-bit limits
    wire signed [31:0] rate_old = ram_rdata[63:32];
    wire signed [35:0] rate_sum = {{4{rate_old[31]}}, rate_old} + {product[34], product};
    wire rate_high = !rate_sum[35] && (rate_sum[34:31] != 4'b0000);
    wire rate_low = rate_sum[35] && (rate_sum[34:31] != 4'b1111);
    wire [31:0] rate_limited = rate_high ? 32'h7FFF_FFFF : rate_low ? 32'h8000_0000 : rate_sum[31:0];

    // Both steps are summed in rate's unit and rounded once, so that a
    // proportional step below one unit of freq still counts.
    wire [31:0] freq_new = freq_old + {{5{step_sum[38]}}, step_sum[38:12]};

    // A held loop (zero window or loop hold) skips the write, so the state stays as read. The
    // phase keeps the zero-window decision alone.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= 8'd0;
            error <= 18'd0;
            phase <= 16'd0;
            exponent <= 4'd0;
            zero <= 1'b0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
            stage5 <= 1'b0;
            push <= 1'b0;
            ram_en <= 1'b0;
            ram_we <= 1'b0;
            ram_addr <= 8'd0;
            ram_wdata <= 64'd0;
            low_part <= 27'sd0;
            high_part <= 27'sd0;
            product <= 35'sd0;
            freq_old <= 32'd0;
            rate_new <= 32'd0;
            step_sum <= 39'd0;
            wr_data <= 61'd0;
        end else begin
            stage1 <= res_valid;
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
            stage5 <= stage4;
            push <= stage5;

            if (res_valid) begin
                channel <= res_channel;
                error <= res_error;
                phase <= res_zero ? 16'd0 : res_phase;
                exponent <= res_exponent;
                zero <= res_zero | loop_hold;
            end

            // state read, then write five cycles later
            if (res_valid) begin
                ram_en <= 1'b1;
                ram_we <= 1'b0;
                ram_addr <= res_channel;
            end else if (stage5) begin
                ram_en <= !zero;
                ram_we <= !zero;
                ram_wdata <= {rate_new, freq_new};
            end else begin
                ram_en <= 1'b0;
                ram_we <= 1'b0;
            end

            if (stage1 || stage2) begin
                low_part <= partial_low;
                high_part <= partial_high;
            end
            if (stage2 || stage3) begin
                product <= product_sum;
            end

            if (stage3) begin
                freq_old <= ram_rdata[31:0];
                rate_new <= rate_limited;
            end

            if (stage4) begin
                step_sum <= {{7{rate_new[31]}}, rate_new} + {product, 4'd0} + 39'd2048;
            end

            if (stage5) begin
                wr_data <= {channel, zero, exponent, zero ? freq_old : freq_new, phase};
            end
        end
    end

    // output frame
    assign wr_en = push && !wr_full;
    assign cnt_update = push && !wr_full;
    assign cnt_tx_dropped = push && wr_full;

endmodule
