// Asynchronous FIFO with Gray-coded pointers and clear inputs that the parent synchronizes.
// Entries are flops written in the write domain and read through a mux in the read domain.
// Each pointer crosses through one sync_cell per bit and one more register, so that a clear
// (the other domain's reset seen through a sync_cell) always arrives no later than the jump of a
// pointer that the same reset cleared asynchronously. Either clear holds its side's pointer at zero
// and blocks that side, so after a reset of either domain both pointers restart from zero.
module cdc_fifo #(
    parameter WIDTH = 46,
    parameter DEPTH = 8
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid
);

    localparam ADDR_BITS = $clog2(DEPTH);
    localparam PTR_BITS = ADDR_BITS + 1;
    localparam [PTR_BITS-1:0] FULL_MASK = 3 << (PTR_BITS - 2);

    // Write pointer
    reg  [PTR_BITS-1:0] wr_binary;
    reg  [PTR_BITS-1:0] wr_gray;
    wire [PTR_BITS-1:0] wr_binary_next = wr_binary + 1'b1;
    wire [PTR_BITS-1:0] rd_gray_synced;
    reg  [PTR_BITS-1:0] rd_gray_seen;
    wire                wr_push;

    assign wr_full = wr_clear | (wr_gray == (rd_gray_seen ^ FULL_MASK));
    assign wr_push = wr_en & ~wr_full;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= {PTR_BITS{1'b0}};
            wr_gray <= {PTR_BITS{1'b0}};
        end else if (wr_clear) begin
            wr_binary <= {PTR_BITS{1'b0}};
            wr_gray <= {PTR_BITS{1'b0}};
        end else if (wr_push) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen <= {PTR_BITS{1'b0}};
        end else begin
            rd_gray_seen <= rd_gray_synced;
        end
    end

    // Read pointer
    reg  [PTR_BITS-1:0] rd_binary;
    reg  [PTR_BITS-1:0] rd_gray;
    wire [PTR_BITS-1:0] rd_binary_next = rd_binary + 1'b1;
    wire [PTR_BITS-1:0] wr_gray_synced;
    reg  [PTR_BITS-1:0] wr_gray_seen;
    wire                rd_pop;

    assign rd_valid = ~rd_clear & (rd_gray != wr_gray_seen);
    assign rd_pop = rd_en & rd_valid;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= {PTR_BITS{1'b0}};
            rd_gray <= {PTR_BITS{1'b0}};
        end else if (rd_clear) begin
            rd_binary <= {PTR_BITS{1'b0}};
            rd_gray <= {PTR_BITS{1'b0}};
        end else if (rd_pop) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= {PTR_BITS{1'b0}};
        end else begin
            wr_gray_seen <= wr_gray_synced;
        end
    end

    // Pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < PTR_BITS; bit_index = bit_index + 1) begin : g_sync
            sync_cell u_wr_to_rd (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[bit_index]),
                .q     (wr_gray_synced[bit_index])
            );

            sync_cell u_rd_to_wr (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[bit_index]),
                .q     (rd_gray_synced[bit_index])
            );
        end
    endgenerate

    // Storage
    // The entries have no reset, because a reset of the write side must never change an entry
    // that the read side may still be taking in the cycles before its clear arrives.
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    always @(posedge wr_clk) begin
        if (wr_push) begin
            entry[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    assign rd_data = rd_valid ? entry[rd_binary[ADDR_BITS-1:0]] : {WIDTH{1'b0}};

endmodule
