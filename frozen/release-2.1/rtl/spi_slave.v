// SPI mode 0 slave. We count rising edges from the start of the transfer, shift MOSI in and launch
// MISO on the rising edge. A read is handed to the core at edge 16 and a write at edge 32 by toggling
// req_toggle with the request held beside it; the core answers with ack_toggle and held ack_data.
// A request is handed over only while the core is seen out of reset and the previous one has been
// answered; otherwise the transfer is not performed, and a read returns zero after a turnaround flag of 1.
module spi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_rst_n,
    input  wire        mosi,
    output reg         miso,

    output reg         req_toggle,
    output reg         req_read,
    output reg  [7:0]  req_addr,
    output reg  [15:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [15:0] ack_data
);

    // Edge positions, counted as edges seen before the current one
    localparam [5:0] COMMAND_LAST = 6'd7;
    localparam [5:0] ADDRESS_LAST = 6'd15;
    localparam [5:0] FLAG_LAUNCH = 6'd22;
    localparam [5:0] DATA_LAUNCH = 6'd23;
    localparam [5:0] DATA_END = 6'd39;
    localparam [5:0] WRITE_LAST = 6'd31;
    localparam [5:0] POSITION_MAX = 6'd63;

    // Core state seen in this domain
    wire core_running;
    wire ack_seen;

    sync_cell u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_rst_n),
        .q     (core_running)
    );

    sync_cell u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    wire answered = (ack_seen == req_toggle);

    // Edge counter and shift register
    reg [5:0]  position;
    reg [14:0] shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 6'd0;
            shift <= 15'd0;
        end else begin
            shift <= {shift[13:0], mosi};
            if (position != POSITION_MAX) begin
                position <= position + 6'd1;
            end
        end
    end

    // Command and address
    reg       read_command;
    reg [7:0] address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_command <= 1'b0;
            address <= 8'd0;
        end else begin
            if (position == COMMAND_LAST) begin
                read_command <= shift[6];
            end
            if (position == ADDRESS_LAST) begin
                address <= {shift[6:0], mosi};
            end
        end
    end

    // Hand-off to the core
    wire handoff_edge = read_command ? (position == ADDRESS_LAST) : (position == WRITE_LAST);
    wire handoff_ok = core_running & answered;
    reg  refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (handoff_edge && !handoff_ok) begin
            refused <= 1'b1;
        end
    end

    // The held request must stay put after spi_cs_n rises, because the core may still be sampling
    // it, and must not move when a core reset meets a transfer. So we clear it only while both the
    // core and the shift logic are in reset. spi_regs keeps its copy of the toggle in step.
    wire request_rst_n = rst_n | req_rst_n;

    always @(posedge clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            req_toggle <= 1'b0;
            req_read <= 1'b0;
            req_addr <= 8'd0;
            req_wdata <= 16'd0;
        end else if (handoff_edge && handoff_ok) begin
            req_toggle <= ~req_toggle;
            req_read <= read_command;
            if (read_command) begin
                req_addr <= {shift[6:0], mosi};
            end else begin
                req_addr <= address;
                req_wdata <= {shift[14:0], mosi};
            end
        end
    end

    // Read turnaround and data
    wire       flag_now = refused | ~core_running;
    reg        in_reset_flag;
    reg [15:0] read_shift;
    wire [15:0] read_value = (answered && !in_reset_flag) ? ack_data : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset_flag <= 1'b0;
            read_shift <= 16'd0;
            miso <= 1'b0;
        end else if (!read_command) begin
            miso <= 1'b0;
        end else if (position == FLAG_LAUNCH) begin
            in_reset_flag <= flag_now;
            miso <= flag_now;
        end else if (position == DATA_LAUNCH) begin
            read_shift <= {read_value[14:0], 1'b0};
            miso <= read_value[15];
        end else if (position > DATA_LAUNCH && position < DATA_END) begin
            read_shift <= {read_shift[14:0], 1'b0};
            miso <= read_shift[15];
        end else begin
            miso <= 1'b0;
        end
    end

endmodule
