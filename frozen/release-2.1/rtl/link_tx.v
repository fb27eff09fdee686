// Output link framer. In an idle beat we pop one result from the output FIFO and send it as four
// beats (header, frequency high, frequency low, phase) from the output registers, so every frame is
// followed by at least one idle beat with out_data at zero.
module link_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rd_valid,
    input  wire [60:0] rd_data,
    output wire        rd_en,
    output reg  [15:0] out_data,
    output reg         out_valid
);

    localparam [2:0] FRAME_TAG = 3'b011;

    reg [1:0]  beat;
    reg [47:0] payload;

    assign rd_en = ~out_valid & rd_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
            beat <= 2'd0;
            payload <= 48'd0;
        end else if (rd_en) begin
            out_valid <= 1'b1;
            out_data <= {rd_data[60:53], rd_data[52], rd_data[51:48], FRAME_TAG};
            beat <= 2'd0;
            payload <= rd_data[47:0];
        end else if (out_valid && beat != 2'd3) begin
            out_data <= payload[47:32];
            beat <= beat + 2'd1;
            payload <= {payload[31:0], 16'd0};
        end else begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
            beat <= 2'd0;
        end
    end

endmodule
