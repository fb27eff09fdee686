// Register file behind the SPI slave, in the core domain. The request toggle comes in through a
// sync_cell, and our copy of it (ack_toggle) follows the synchronized toggle every cycle, in reset too,
// so a request is performed in the one cycle where the two differ and none outlives a core reset.
// The held request fields are sampled only in that cycle, and a read leaves its value in ack_data.
// The code-phase file sits behind its own clock gate and has a combinational read port for intake.
module spi_regs #(
    parameter NUM_CHANNELS = 48
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        req_toggle,
    input  wire        req_read,
    input  wire [7:0]  req_addr,
    input  wire [15:0] req_wdata,
    output reg         ack_toggle,
    output reg  [15:0] ack_data,
    output wire        req_rst_n,

    output reg         ctrl_intake_en,
    output reg         ctrl_cg_force,
    output reg         ctrl_loop_hold,
    output reg  [15:0] kp,
    output reg  [15:0] ki,
    input  wire [7:0]  cp_channel,
    output wire [4:0]  cp_value,

    output reg         bist_start,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail_any,
    input  wire        bist_refused,
    input  wire [15:0] bist_fail_map,

    input  wire        mem_ready,
    input  wire        engine_busy,
    input  wire        queue_nonempty,
    input  wire        in_fifo_overflow,

    input  wire        cnt_frame_ok,
    input  wire        cnt_frame_bad,
    input  wire        cnt_frame_range,
    input  wire        cnt_coalesced,
    input  wire        cnt_update,
    input  wire        cnt_tx_dropped
);

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_CTRL = 8'h01;
    localparam [7:0] ADDR_KP = 8'h02;
    localparam [7:0] ADDR_KI = 8'h03;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_BIST_CTRL = 8'h05;
    localparam [7:0] ADDR_BIST_STATUS = 8'h06;
    localparam [7:0] ADDR_BIST_FAIL = 8'h07;
    localparam [7:0] ADDR_FRAMES_OK = 8'h08;
    localparam [7:0] ADDR_FRAMES_BAD = 8'h09;
    localparam [7:0] ADDR_FRAMES_RANGE = 8'h0A;
    localparam [7:0] ADDR_UPDATES = 8'h0B;
    localparam [7:0] ADDR_COALESCED = 8'h0C;
    localparam [7:0] ADDR_TX_DROPPED = 8'h0D;
    localparam [7:0] ADDR_CHANNELS = 8'h0E;
    localparam [7:0] ADDR_REVISION = 8'h0F;
    localparam [7:0] ADDR_CODE_PHASE = 8'h80;
    localparam [15:0] CHIP_ID = 16'hF11C;
    localparam [15:0] KP_RESET = 16'h0040;
    localparam [15:0] KI_RESET = 16'h0004;
    localparam [4:0] CODE_LENGTH = 5'd20;
    localparam [15:0] CHANNEL_COUNT = NUM_CHANNELS;

    // Request crossing
    // The synchronizer and our copy of the toggle have no reset: the copy follows the synchronized
    // toggle in reset too, so whatever state the slave's toggle had, no request is left pending when
    // the reset ends.
    wire req_synced;

    sync_cell u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req_toggle),
        .q     (req_synced)
    );

    always @(posedge clk) begin
        ack_toggle <= req_synced;
    end

    // Reset for the slave's held request. It comes from a flop of ours so that it falls at a clock
    // edge even in a simulation that starts with the reset already low. In test mode the flop is
    // bypassed, so the tester controls the reset from rst_n.
    reg request_released;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_released <= 1'b0;
        end else begin
            request_released <= 1'b1;
        end
    end

    reset_mux u_request_reset_mux (
        .functional_rst_n (request_released),
        .test_rst_n       (rst_n),
        .select           (test_mode),
        .rst_n_out        (req_rst_n)
    );

    wire strobe = req_synced ^ ack_toggle;
    wire write_strobe = strobe & ~req_read;
    wire read_strobe = strobe & req_read;

    // Control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_intake_en <= 1'b0;
            ctrl_cg_force <= 1'b0;
            ctrl_loop_hold <= 1'b0;
            kp <= KP_RESET;
            ki <= KI_RESET;
        end else if (write_strobe) begin
            if (req_addr == ADDR_CTRL) begin
                ctrl_intake_en <= req_wdata[0];
                ctrl_cg_force <= req_wdata[1];
                ctrl_loop_hold <= req_wdata[2];
            end
            if (req_addr == ADDR_KP) begin
                kp <= req_wdata;
            end
            if (req_addr == ADDR_KI) begin
                ki <= req_wdata;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= write_strobe & (req_addr == ADDR_BIST_CTRL) & req_wdata[0];
        end
    end

    // Event counters
    reg [15:0] frames_ok;
    reg [15:0] frames_bad;
    reg [15:0] frames_range;
    reg [15:0] coalesced;
    reg [15:0] updates;
    reg [15:0] tx_dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_ok <= 16'd0;
            frames_bad <= 16'd0;
            frames_range <= 16'd0;
            coalesced <= 16'd0;
            updates <= 16'd0;
            tx_dropped <= 16'd0;
        end else begin
            if (cnt_frame_ok) begin
                frames_ok <= frames_ok + 16'd1;
            end
            if (cnt_frame_bad) begin
                frames_bad <= frames_bad + 16'd1;
            end
            if (cnt_frame_range) begin
                frames_range <= frames_range + 16'd1;
            end
            if (cnt_coalesced) begin
                coalesced <= coalesced + 16'd1;
            end
            if (cnt_update) begin
                updates <= updates + 16'd1;
            end
            if (cnt_tx_dropped) begin
                tx_dropped <= tx_dropped + 16'd1;
            end
        end
    end

    // Code-phase file
    wire                      cp_request = req_addr[7] & (req_addr[6:0] < NUM_CHANNELS);
    wire                      cp_write = write_strobe & cp_request & (req_wdata[4:0] < CODE_LENGTH);
    wire                      cp_clk;
    wire [5*NUM_CHANNELS-1:0] code_phase;

    // The gate is also open in reset, so the file is cleared at a clock edge even in a simulation
    // that starts with the reset already low.
    clock_gate u_cp_gate (
        .clk         (clk),
        .enable      (cp_write | ctrl_cg_force | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cp_clk)
    );

    genvar channel;
    generate
        for (channel = 0; channel < NUM_CHANNELS; channel = channel + 1) begin : g_code_phase
            reg [4:0] value;

            always @(posedge cp_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 5'd0;
                end else if (cp_write && req_addr[6:0] == channel) begin
                    value <= req_wdata[4:0];
                end
            end

            assign code_phase[5*channel +: 5] = value;
        end
    endgenerate

    // Revision, all-layer in bits 7:4 and metal in bits 3:0
    localparam [7:0] REVISION = 8'h20;

    wire [7:0] revision;

    genvar revision_bit;
    generate
        for (revision_bit = 0; revision_bit < 8; revision_bit = revision_bit + 1) begin : g_revision
            revision_tie #(
                .VALUE (REVISION[revision_bit])
            ) u_tie (
                .value (revision[revision_bit])
            );
        end
    endgenerate

    // Read ports
    reg [4:0] cp_lookup;
    reg [4:0] spi_lookup;
    integer   index;

    always @(*) begin
        cp_lookup = 5'd0;
        spi_lookup = 5'd0;
        for (index = 0; index < NUM_CHANNELS; index = index + 1) begin
            if (cp_channel == index[7:0]) begin
                cp_lookup = code_phase[5*index +: 5];
            end
            if (req_addr == ADDR_CODE_PHASE + index[7:0]) begin
                spi_lookup = code_phase[5*index +: 5];
            end
        end
    end

    assign cp_value = cp_lookup;

    // Read mux
    reg [15:0] read_value;

    always @(*) begin
        case (req_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_CTRL: read_value = {13'd0, ctrl_loop_hold, ctrl_cg_force, ctrl_intake_en};
            ADDR_KP: read_value = kp;
            ADDR_KI: read_value = ki;
            ADDR_STATUS: read_value = {11'd0, bist_busy, in_fifo_overflow, queue_nonempty, engine_busy, mem_ready};
            ADDR_BIST_STATUS: read_value = {13'd0, bist_refused, bist_fail_any, bist_done};
            ADDR_BIST_FAIL: read_value = bist_fail_map;
            ADDR_FRAMES_OK: read_value = frames_ok;
            ADDR_FRAMES_BAD: read_value = frames_bad;
            ADDR_FRAMES_RANGE: read_value = frames_range;
            ADDR_UPDATES: read_value = updates;
            ADDR_COALESCED: read_value = coalesced;
            ADDR_TX_DROPPED: read_value = tx_dropped;
            ADDR_CHANNELS: read_value = CHANNEL_COUNT;
            ADDR_REVISION: read_value = {8'd0, revision};
            default: read_value = {11'd0, spi_lookup};
        endcase
    end

    // The read value has no reset, because the SPI side may be sampling it when a core reset is
    // asserted. A transfer that meets the reset is flagged and reads zero in the slave instead.
    always @(posedge clk) begin
        if (read_strobe) begin
            ack_data <= read_value;
        end
    end

endmodule
