// Converts one FP32 state value to BF16 with rounding, saturation and flush to zero.
module lane_bf16_from_fp32 (
    input  wire [31:0] value,
    output reg  [15:0] result
);

    wire        sign     = value[31];
    wire [7:0]  exponent = value[30:23];
    wire [22:0] fraction = value[22:0];

    wire        round_up = fraction[15] && ((|fraction[14:0]) || fraction[16]);
    wire [15:0] rounded  = {1'b0, exponent, fraction[22:16]} + {15'd0, round_up};

    always @(*) begin
        if (exponent == 8'd0) begin
            // A subnormal rounds to 8 significant bits and reaches 2^-126 only from the top of the range
            result = (fraction[22:14] == 9'h1FF) ? {sign, 15'h0080} : 16'd0;
        end else if (rounded[15] || (rounded[14:7] == 8'hFF)) begin
            result = {sign, 15'h7F7F};
        end else begin
            result = {sign, rounded[14:0]};
        end
    end

endmodule
