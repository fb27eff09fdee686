// Restoring divider, 8 quotient bits of dividend * 256 / divisor, one bit per cycle

module disc_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [31:0] dividend,
    input  wire [33:0] divisor,
    output reg         done,
    output wire [7:0]  quotient
);

    reg [32:0] remainder;
    reg [33:0] divisor_held;
    reg  [7:0] bits;
    reg  [2:0] count;
    reg        busy;

    wire [34:0] doubled = {1'b0, remainder, 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] trial = doubled - {1'b0, divisor_held};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits = !trial[34];

    // A zero divisor would give all ones, so the quotient is forced to zero.
    assign quotient = (divisor_held == 34'd0) ? 8'd0 : bits;

    // The caller guarantees dividend <= divisor / 2, so the remainder stays
    // below the divisor and fits in 33 bits.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 33'd0;
            divisor_held <= 34'd0;
            bits <= 8'd0;
            count <= 3'd0;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (load) begin
            remainder <= {1'b0, dividend};
            divisor_held <= divisor;
            bits <= 8'd0;
            count <= 3'd0;
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            remainder <= fits ? trial[32:0] : doubled[32:0];
            bits <= {bits[6:0], fits};
            count <= count + 3'd1;
            busy <= (count != 3'd7);
            done <= (count == 3'd7);
        end else begin
            done <= 1'b0;
        end
    end

endmodule
