// Subsum intake: secondary code strip, ring write and the update queue.
// A FIFO entry passes a code and range stage (S1), a negation stage (S2) and the
// write stage (W), which writes one half of a ring word, advances the channel's
// write position and queues the channel unless it is already pending. The queue
// head waits in a dispatch register whose start position follows later writes
// of its channel. From the pop until ring_release the popped channel's macro is
// locked, and a write for it stalls the pipeline.

module intake #(
    parameter NUM_CHANNELS = 48
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ctrl_cg_force,
    input  wire        ctrl_intake_en,
    input  wire        mem_ready,

    input  wire        rd_valid,
    input  wire [45:0] rd_data,
    output wire        rd_en,

    output wire [7:0]  cp_channel,
    input  wire [4:0]  cp_value,

    output reg         wr_en,
    output reg  [3:0]  wr_macro,
    output reg  [7:0]  wr_addr,
    output reg         wr_high,
    output reg  [31:0] wr_data,

    output wire        disp_valid,
    output wire [7:0]  disp_channel,
    output wire [5:0]  disp_start,
    input  wire        disp_ready,
    input  wire        ring_release,

    output reg         cnt_frame_ok,
    output reg         cnt_frame_bad,
    output reg         cnt_frame_range,
    output reg         cnt_coalesced,

    output wire        queue_nonempty,
    output wire        intake_idle
);

    localparam CHANNEL_BITS = (NUM_CHANNELS > 64) ? 7 : 6;
    localparam COUNT_BITS = CHANNEL_BITS + 1;
    localparam [31:0] CHANNEL_COUNT = NUM_CHANNELS;
    localparam [7:0] CHANNEL_LIMIT = CHANNEL_COUNT[7:0];
    localparam [31:0] LAST_INDEX = NUM_CHANNELS - 1;
    localparam [CHANNEL_BITS-1:0] LAST_ENTRY = LAST_INDEX[CHANNEL_BITS-1:0];
    localparam [COUNT_BITS-1:0] COUNT_ONE = 1;

    // NH20 with code bit k at bit k, zero above bit 19
    localparam [63:0] CODE_TABLE = 64'h0000_0000_0007_2B20;

    localparam [1:0] SLOT_EMPTY = 2'd0;
    localparam [1:0] SLOT_LOAD = 2'd1;
    localparam [1:0] SLOT_VALID = 2'd2;

    wire                    stall;
    wire                    fire;
    wire                    pop;
    wire                    state_clk;

    // S1 registers
    reg                     s1_valid;
    reg                     s1_bad;
    reg  [7:0]              s1_channel;
    reg  [4:0]              s1_epoch;
    reg  [15:0]             s1_i;
    reg  [15:0]             s1_q;

    // S2 registers
    reg                     s2_valid;
    reg  [CHANNEL_BITS-1:0] s2_channel;
    reg                     s2_code;
    reg  [15:0]             s2_i;
    reg  [15:0]             s2_q;

    // W registers
    reg                     w_valid;
    reg  [CHANNEL_BITS-1:0] w_channel;
    reg  [31:0]             w_data;

    // queue and dispatch slot
    reg  [CHANNEL_BITS-1:0] queue_wr_ptr;
    reg  [CHANNEL_BITS-1:0] queue_rd_ptr;
    reg  [COUNT_BITS-1:0]   queue_count;
    reg  [1:0]              slot_state;
    reg  [CHANNEL_BITS-1:0] slot_channel;
    reg  [5:0]              slot_start;

    // ring lock
    reg                     lock_active;
    reg  [3:0]              lock_macro;

    // channel state, one slice per channel
    wire [6*NUM_CHANNELS-1:0]            position_flat;
    wire [NUM_CHANNELS-1:0]              pending_flat;
    wire [CHANNEL_BITS*NUM_CHANNELS-1:0] queue_flat;

    // S1: range check and code bit
    wire                    s1_in_range;
    wire                    s1_enabled;
    wire                    s1_write;
    wire [5:0]              code_sum;
    wire [5:0]              code_wrap;
    wire [5:0]              code_index;
    wire                    code_bit;

    assign rd_en = rd_valid && !stall;
    assign cp_channel = s1_channel;

    assign s1_in_range = (s1_channel < CHANNEL_LIMIT);
    assign s1_enabled = ctrl_intake_en && mem_ready;
    assign s1_write = s1_valid && !s1_bad && s1_in_range && s1_enabled;

    assign code_sum = {1'b0, cp_value} + {1'b0, s1_epoch};
    assign code_wrap = code_sum - 6'd20;
    assign code_index = (code_sum >= 6'd20) ? code_wrap : code_sum;
    assign code_bit = CODE_TABLE[code_index];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (!stall) begin
            s1_valid <= rd_en;
        end
    end

    always @(posedge clk) begin
        if (rd_en) begin
            s1_bad <= rd_data[45];
            s1_channel <= rd_data[44:37];
            s1_epoch <= rd_data[36:32];
            s1_i <= rd_data[31:16];
            s1_q <= rd_data[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (!stall) begin
            s2_valid <= s1_write;
        end
    end

    always @(posedge clk) begin
        if (!stall && s1_write) begin
            s2_channel <= s1_channel[CHANNEL_BITS-1:0];
            s2_code <= code_bit;
            s2_i <= s1_i;
            s2_q <= s1_q;
        end
    end

    // S2: code strip with saturation
    wire [15:0] negated_i;
    wire [15:0] negated_q;
    wire [15:0] stripped_i;
    wire [15:0] stripped_q;

    assign negated_i = (s2_i == 16'h8000) ? 16'h7FFF : (~s2_i + 16'd1);
    assign negated_q = (s2_q == 16'h8000) ? 16'h7FFF : (~s2_q + 16'd1);
    assign stripped_i = s2_code ? negated_i : s2_i;
    assign stripped_q = s2_code ? negated_q : s2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else if (!stall) begin
            w_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        if (!stall && s2_valid) begin
            w_channel <= s2_channel;
            w_data <= {stripped_i, stripped_q};
        end
    end

    // W: ring write, position and queue
    wire [6:0]              w_channel_wide;
    wire [3:0]              w_macro;
    wire [7:0]              slot_channel_wide;
    wire [3:0]              slot_macro;
    wire                    w_blocked;
    wire [5:0]              w_position;
    wire [5:0]              next_position;
    wire                    w_pending;
    wire                    push;
    wire                    slot_free;
    wire                    queue_empty;
    wire                    push_to_slot;
    wire                    push_to_queue;
    wire                    load_from_queue;
    wire [CHANNEL_BITS-1:0] queue_head;
    wire [5:0]              slot_position;
    wire [5:0]              tracked_start;

    assign w_channel_wide = {{(7 - CHANNEL_BITS){1'b0}}, w_channel};
    assign w_macro = w_channel_wide[6:3];
    assign slot_channel_wide = {{(8 - CHANNEL_BITS){1'b0}}, slot_channel};
    assign slot_macro = slot_channel_wide[6:3];

    assign pop = disp_valid && disp_ready;
    assign w_blocked = (lock_active && (lock_macro == w_macro)) || (pop && (slot_macro == w_macro));
    assign stall = w_valid && w_blocked;
    assign fire = w_valid && !w_blocked;

    assign w_position = position_flat[6*w_channel +: 6];
    assign next_position = w_position + 6'd1;
    assign w_pending = pending_flat[w_channel];
    assign push = fire && !w_pending;

    assign queue_empty = (queue_count == {COUNT_BITS{1'b0}});
    assign slot_free = (slot_state == SLOT_EMPTY) || pop;
    assign load_from_queue = slot_free && !queue_empty;
    assign push_to_slot = push && slot_free && queue_empty;
    assign push_to_queue = push && !push_to_slot;
    assign queue_head = queue_flat[CHANNEL_BITS*queue_rd_ptr +: CHANNEL_BITS];

    assign slot_position = position_flat[6*slot_channel +: 6];
    assign tracked_start = (fire && (w_channel == slot_channel)) ? next_position : slot_position;

    // Every channel register below changes only on a write or a pop.
    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (fire | pop | ctrl_cg_force),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    genvar c;
    generate
        for (c = 0; c < NUM_CHANNELS; c = c + 1) begin : g_channel
            localparam [CHANNEL_BITS-1:0] INDEX = c;

            reg [5:0]              position;
            reg                    pending;
            reg [CHANNEL_BITS-1:0] queue_entry;

            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    position <= 6'd0;
                end else if (fire && (w_channel == INDEX)) begin
                    position <= next_position;
                end
            end

            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                end else if (fire && (w_channel == INDEX)) begin
                    pending <= 1'b1;
                end else if (pop && (slot_channel == INDEX)) begin
                    pending <= 1'b0;
                end
            end

            always @(posedge state_clk) begin
                if (push_to_queue && (queue_wr_ptr == INDEX)) begin
                    queue_entry <= w_channel;
                end
            end

            assign position_flat[6*c +: 6] = position;
            assign pending_flat[c] = pending;
            assign queue_flat[CHANNEL_BITS*c +: CHANNEL_BITS] = queue_entry;
        end
    endgenerate

    // ring write port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= fire;
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            wr_macro <= w_macro;
            wr_addr <= {w_channel_wide[2:0], w_position[5:1]};
            wr_high <= w_position[0];
            wr_data <= w_data;
        end
    end

    // queue pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr_ptr <= {CHANNEL_BITS{1'b0}};
            queue_rd_ptr <= {CHANNEL_BITS{1'b0}};
            queue_count <= {COUNT_BITS{1'b0}};
        end else begin
            if (push_to_queue) begin
                queue_wr_ptr <= (queue_wr_ptr == LAST_ENTRY) ? {CHANNEL_BITS{1'b0}} : queue_wr_ptr + 1'b1;
            end
            if (load_from_queue) begin
                queue_rd_ptr <= (queue_rd_ptr == LAST_ENTRY) ? {CHANNEL_BITS{1'b0}} : queue_rd_ptr + 1'b1;
            end
            if (push_to_queue && !load_from_queue) begin
                queue_count <= queue_count + COUNT_ONE;
            end else if (load_from_queue && !push_to_queue) begin
                queue_count <= queue_count - COUNT_ONE;
            end
        end
    end

    // Dispatch slot. A channel taken from the queue spends one cycle in
    // SLOT_LOAD, because its start position is read from the register file
    // after the queue read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state <= SLOT_EMPTY;
            slot_channel <= {CHANNEL_BITS{1'b0}};
            slot_start <= 6'd0;
        end else if (load_from_queue) begin
            slot_state <= SLOT_LOAD;
            slot_channel <= queue_head;
        end else if (push_to_slot) begin
            slot_state <= SLOT_VALID;
            slot_channel <= w_channel;
            slot_start <= next_position;
        end else if (pop) begin
            slot_state <= SLOT_EMPTY;
        end else if (slot_state != SLOT_EMPTY) begin
            slot_state <= SLOT_VALID;
            slot_start <= tracked_start;
        end
    end

    assign disp_valid = (slot_state == SLOT_VALID);
    assign disp_channel = slot_channel_wide;
    assign disp_start = slot_start;

    // ring lock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_active <= 1'b0;
            lock_macro <= 4'd0;
        end else if (pop) begin
            lock_active <= 1'b1;
            lock_macro <= slot_macro;
        end else if (ring_release) begin
            lock_active <= 1'b0;
        end
    end

    // counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_frame_ok <= 1'b0;
            cnt_frame_bad <= 1'b0;
            cnt_frame_range <= 1'b0;
            cnt_coalesced <= 1'b0;
        end else begin
            cnt_frame_ok <= fire;
            cnt_frame_bad <= !stall && s1_valid && s1_enabled && s1_bad;
            cnt_frame_range <= !stall && s1_valid && s1_enabled && !s1_bad && !s1_in_range;
            cnt_coalesced <= fire && w_pending;
        end
    end

    // status
    assign queue_nonempty = !queue_empty || (slot_state != SLOT_EMPTY);
    assign intake_idle = !s2_valid && !w_valid && !wr_en && queue_empty && (slot_state == SLOT_EMPTY);

endmodule
