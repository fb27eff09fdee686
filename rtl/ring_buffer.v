// Subsum ring: one single-port macro per eight channels.
// The intake writes one 32-bit half of a word at a time and the engine reads
// whole words. A read wins the macro over a write in the same cycle, which the
// intake avoids by never writing a macro that the engine has locked. Read data
// leaves a registered mux over the macros three cycles after the request.

module ring_buffer #(
    parameter NUM_CHANNELS = 48,
    parameter RING_MACROS = NUM_CHANNELS / 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   wr_en,
    input  wire [3:0]             wr_macro,
    input  wire [7:0]             wr_addr,
    input  wire                   wr_high,
    input  wire [31:0]            wr_data,

    input  wire                   rd_en,
    input  wire [3:0]             rd_macro,
    input  wire [7:0]             rd_addr,
    output reg  [63:0]            rd_data,

    input  wire                   bist_en,
    input  wire                   bist_port,
    input  wire                   bist_we,
    input  wire                   bist_re,
    input  wire [7:0]             bist_addr,
    input  wire                   bist_data,
    input  wire                   bist_check,
    input  wire                   bist_clear,
    output wire [RING_MACROS-1:0] bist_fail
);

    wire [63:0] write_mask;
    wire [63:0] write_data;
    wire [63:0] masked_rdata [0:RING_MACROS];

    reg         read_d1;
    reg         read_d2;
    reg  [3:0]  macro_d1;
    reg  [3:0]  macro_d2;

    assign write_mask = wr_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign write_data = {wr_data, wr_data};

    // macros
    genvar i;
    generate
        for (i = 0; i < RING_MACROS; i = i + 1) begin : g_macro
            localparam [3:0] INDEX = i;

            wire        read_sel;
            wire        write_sel;
            wire [63:0] ram_rdata;

            assign read_sel = rd_en && (rd_macro == INDEX);
            assign write_sel = wr_en && (wr_macro == INDEX) && !read_sel;

            sram_sp_256x64 u_ram (
                .clk        (clk),
                .en         (read_sel | write_sel),
                .we         (write_sel),
                .addr       (read_sel ? rd_addr : wr_addr),
                .wmask      (write_mask),
                .wdata      (write_data),
                .rdata      (ram_rdata),
                .bist_en    (bist_en),
                .bist_port  (bist_port),
                .bist_we    (bist_we),
                .bist_re    (bist_re),
                .bist_addr  (bist_addr),
                .bist_data  (bist_data),
                .bist_check (bist_check),
                .bist_clear (bist_clear),
                .bist_fail  (bist_fail[i])
            );

            // AND-OR read mux from the capture registers
            assign masked_rdata[i + 1] = masked_rdata[i] | ((macro_d2 == INDEX) ? ram_rdata : 64'd0);
        end
    endgenerate

    assign masked_rdata[0] = 64'd0;

    // read select follows the macro latency
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_d1 <= 1'b0;
            read_d2 <= 1'b0;
            macro_d1 <= 4'd0;
            macro_d2 <= 4'd0;
        end else begin
            read_d1 <= rd_en;
            read_d2 <= read_d1;
            macro_d1 <= rd_macro;
            macro_d2 <= macro_d1;
        end
    end

    // output mux
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 64'd0;
        end else if (read_d2) begin
            rd_data <= masked_rdata[RING_MACROS];
        end
    end

endmodule
