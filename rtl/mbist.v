// Memory BIST sequencer and memory clear.
// March C- runs on every macro in parallel through the BIST pins, first on
// port A of all macros and then on port B of the four banks, one operation per
// cycle on a registered broadcast bus. Each wrapper compares its own read data
// and keeps a sticky fail bit, which is collected after the last element.
// After every core reset and after every run the ring and loop macros are
// written with zero, and mem_ready stays low until that clear has finished.

module mbist #(
    parameter RING_MACROS = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   bist_start,
    input  wire                   ctrl_intake_en,
    input  wire                   intake_idle,
    input  wire                   engine_idle,
    input  wire                   disc_idle,
    input  wire                   loop_idle,

    output reg                    single_port_bist_en,
    output reg                    two_port_bist_en,
    output reg                    bist_port,
    output reg                    bist_we,
    output reg                    bist_re,
    output reg  [7:0]             bist_addr,
    output reg                    bist_data,
    output reg                    bist_check,
    output reg                    bist_clear,

    input  wire [RING_MACROS-1:0] ring_bist_fail,
    input  wire                   loop_bist_fail,
    input  wire [3:0]             bank_bist_fail,

    output reg                    bist_busy,
    output reg                    bist_done,
    output reg                    bist_fail_any,
    output reg                    bist_refused,
    output reg  [15:0]            bist_fail_map,
    output reg                    mem_ready
);

    localparam [1:0] ST_CLEAR = 2'd0;
    localparam [1:0] ST_IDLE = 2'd1;
    localparam [1:0] ST_MARCH = 2'd2;
    localparam [1:0] ST_DRAIN = 2'd3;

    // Read results reach the sticky fail bits a few cycles after the last
    // operation leaves the sequencer, plus any register stages on the way.
    localparam [3:0] DRAIN_LAST = 4'd15;

    reg  [1:0] state;
    reg        phase_b;
    reg  [2:0] element;
    reg        second_op;
    reg  [7:0] count;
    reg  [3:0] drain_count;

    wire       start_ok;
    wire       two_ops;
    wire       last_op;
    wire       descending;
    wire [15:0] fail_now;

    assign start_ok = (state == ST_IDLE) && !ctrl_intake_en && intake_idle && engine_idle && disc_idle && loop_idle;

    // elements 1 to 4 read then write each address
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign last_op = !two_ops || second_op;
    assign descending = (element == 3'd3) || (element == 3'd4);

    assign fail_now = {{(11 - RING_MACROS){1'b0}}, ring_bist_fail, loop_bist_fail, bank_bist_fail};

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_CLEAR;
            phase_b <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            count <= 8'd0;
            drain_count <= 4'd0;
        end else begin
            case (state)
                ST_CLEAR: begin
                    count <= count + 8'd1;
                    if (count == 8'd255) begin
                        state <= ST_IDLE;
                    end
                end

                ST_IDLE: begin
                    if (bist_start && start_ok) begin
                        state <= ST_MARCH;
                        phase_b <= 1'b0;
                        element <= 3'd0;
                        second_op <= 1'b0;
                        count <= 8'd0;
                    end
                end

                ST_MARCH: begin
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        count <= count + 8'd1;
                        if (count == 8'd255) begin
                            if (element == 3'd5) begin
                                state <= ST_DRAIN;
                                drain_count <= 4'd0;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end
                    end
                end

                default: begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_count == DRAIN_LAST) begin
                        element <= 3'd0;
                        count <= 8'd0;
                        if (phase_b) begin
                            state <= ST_CLEAR;
                        end else begin
                            state <= ST_MARCH;
                            phase_b <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // operation decode
    reg       next_single_en;
    reg       next_two_en;
    reg       next_we;
    reg       next_re;
    reg       next_data;
    reg [7:0] next_addr;

    always @(*) begin
        next_single_en = 1'b0;
        next_two_en = 1'b0;
        next_we = 1'b0;
        next_re = 1'b0;
        next_data = 1'b0;
        next_addr = count;
        case (state)
            ST_CLEAR: begin
                next_single_en = 1'b1;
                next_we = 1'b1;
            end

            ST_MARCH: begin
                next_single_en = !phase_b;
                next_two_en = 1'b1;
                next_addr = descending ? ~count : count;
                case (element)
                    3'd0: begin
                        next_we = 1'b1;
                    end
                    3'd1, 3'd3: begin
                        next_we = second_op;
                        next_re = !second_op;
                        next_data = second_op;
                    end
                    3'd2, 3'd4: begin
                        next_we = second_op;
                        next_re = !second_op;
                        next_data = !second_op;
                    end
                    default: begin
                        next_re = 1'b1;
                    end
                endcase
            end

            ST_DRAIN: begin
                next_single_en = !phase_b;
                next_two_en = 1'b1;
            end

            default: begin
            end
        endcase
    end

    // broadcast bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            single_port_bist_en <= 1'b0;
            two_port_bist_en <= 1'b0;
            bist_port <= 1'b0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
            bist_check <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            // An enable falls one cycle after the last operation on the bus, never at the edge that
            // takes it, because the macros time no hold on their BIST enable.
            single_port_bist_en <= next_single_en | (single_port_bist_en & (bist_we | bist_re));
            two_port_bist_en <= next_two_en | (two_port_bist_en & (bist_we | bist_re));
            bist_port <= phase_b;
            bist_we <= next_we;
            bist_re <= next_re;
            bist_addr <= next_addr;
            bist_data <= next_data;
            bist_check <= next_re;
            bist_clear <= (state == ST_CLEAR) || (bist_start && start_ok);
        end
    end

    // status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail_any <= 1'b0;
            bist_refused <= 1'b0;
            bist_fail_map <= 16'd0;
            mem_ready <= 1'b0;
        end else begin
            if (bist_start) begin
                bist_refused <= !start_ok;
            end

            if (bist_start && start_ok) begin
                bist_busy <= 1'b1;
                bist_done <= 1'b0;
                bist_fail_any <= 1'b0;
                bist_fail_map <= 16'd0;
                mem_ready <= 1'b0;
            end

            if ((state == ST_DRAIN) && phase_b && (drain_count == DRAIN_LAST)) begin
                bist_fail_map <= fail_now;
                bist_fail_any <= |fail_now;
            end

            if ((state == ST_CLEAR) && (count == 8'd255)) begin
                mem_ready <= 1'b1;
                if (bist_busy) begin
                    bist_busy <= 1'b0;
                    bist_done <= 1'b1;
                end
            end
        end
    end

endmodule
