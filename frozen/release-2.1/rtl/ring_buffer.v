// Subsum ring: one single-port macro per eight channels.
// The intake writes one 32-bit half of a word at a time and the engine reads
// whole words. A read wins the macro over a write in the same cycle, which the
// intake avoids by never writing a macro that the engine has locked. Every
// request is registered per macro before it reaches the macro pins. Read data
// passes an AND-OR mux over the capture registers into the output register,
// four cycles after the request.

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

    reg         write_high;
    reg  [31:0] write_word;

    // Writes are registered like reads, so every request reaches its macro
    // one cycle late and the lock handshake with the intake still holds.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_high <= 1'b0;
            write_word <= 32'd0;
        end else if (wr_en) begin
            write_high <= wr_high;
            write_word <= wr_data;
        end
    end

    assign write_mask = write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign write_data = {write_word, write_word};

    // macros
    genvar i;
    generate
        for (i = 0; i < RING_MACROS; i = i + 1) begin : g_macro
            localparam [3:0] INDEX = i;

            wire        read_sel;
            wire        write_sel;
            wire [63:0] ram_rdata;

            reg         read_request;
            reg         write_request;
            reg  [7:0]  request_addr;
            reg         read_d2;
            reg         read_d3;

            assign read_sel = rd_en && (rd_macro == INDEX);
            assign write_sel = wr_en && (wr_macro == INDEX) && !read_sel;

            // request registers
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_request <= 1'b0;
                    write_request <= 1'b0;
                    request_addr <= 8'd0;
                end else begin
                    read_request <= read_sel;
                    write_request <= write_sel;
                    if (read_sel || write_sel) begin
                        request_addr <= read_sel ? rd_addr : wr_addr;
                    end
                end
            end

            sram_sp_256x64 u_ram (
                .clk        (clk),
                .en         (read_request | write_request),
                .we         (write_request),
                .addr       (request_addr),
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

            // read select follows the macro and its capture register
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_d2 <= 1'b0;
                    read_d3 <= 1'b0;
                end else begin
                    read_d2 <= read_request;
                    read_d3 <= read_d2;
                end
            end

            // AND-OR read mux from the capture registers
            assign masked_rdata[i + 1] = masked_rdata[i] | (read_d3 ? ram_rdata : 64'd0);
        end
    endgenerate

    assign masked_rdata[0] = 64'd0;

    // The output register loads every cycle, so rd_data is zero outside the
    // cycle of a read and the engine must take it in exactly that cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 64'd0;
        end else begin
            rd_data <= masked_rdata[RING_MACROS];
        end
    end

endmodule
