// Input link framer. We register the pins, then follow each run of in_valid beats and keep its
// header, I and Q. In the beat after a run ends one entry goes to the input FIFO, marked bad unless
// the run had exactly three beats, the tag 101 and an epoch below 20. A full FIFO drops the entry and
// sets the sticky overflow bit. Nothing is taken or written while the FIFO side is cleared, and after
// a reset or a clear no header is taken before in_valid has been seen low.
module link_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_data,
    input  wire        in_valid,
    input  wire        wr_clear,
    input  wire        wr_full,
    output wire        wr_en,
    output wire [45:0] wr_data,
    output reg         overflow
);

    localparam [2:0] FRAME_TAG = 3'b101;
    localparam [4:0] EPOCH_LIMIT = 5'd20;
    localparam [2:0] RUN_LONG = 3'd4;

    // Input registers
    reg [15:0] beat_data;
    reg        beat_valid;

    // The valid register resets to 1 so that the value held in reset never counts as the idle beat
    // that arms the header search.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= 16'd0;
            beat_valid <= 1'b1;
        end else begin
            beat_data <= in_data;
            beat_valid <= in_valid;
        end
    end

    // Arm on an idle beat
    // Beats are ignored while the FIFO side is cleared, and only an idle beat after the clear arms
    // the header search, so no frame is taken while the logic behind the port is in reset.
    reg armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (wr_clear) begin
            armed <= 1'b0;
        end else if (!beat_valid) begin
            armed <= 1'b1;
        end
    end

    // Run length and beats
    reg [2:0]  run_length;
    reg [15:0] header;
    reg [15:0] sample_i;
    reg [15:0] sample_q;
    wire       take_beat = armed & beat_valid & ~wr_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_length <= 3'd0;
        end else if (wr_clear || !beat_valid) begin
            run_length <= 3'd0;
        end else if (take_beat && run_length != RUN_LONG) begin
            run_length <= run_length + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header <= 16'd0;
            sample_i <= 16'd0;
            sample_q <= 16'd0;
        end else if (take_beat) begin
            if (run_length == 3'd0) begin
                header <= beat_data;
            end
            if (run_length == 3'd1) begin
                sample_i <= beat_data;
            end
            if (run_length == 3'd2) begin
                sample_q <= beat_data;
            end
        end
    end

    // FIFO entry
    wire run_end = ~beat_valid & ~wr_clear & (run_length != 3'd0);
    wire frame_good = (run_length == 3'd3) & (header[2:0] == FRAME_TAG) & (header[7:3] < EPOCH_LIMIT);

    assign wr_en = run_end & ~wr_full;
    assign wr_data = {~frame_good, header[15:3], sample_i, sample_q};

    // Overflow
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else if (run_end && wr_full) begin
            overflow <= 1'b1;
        end
    end

endmodule
