// Log-gate magnitude of one E4M3 gate logit, two cycles from input to output.
module gate_mu (
    input  wire        clk,
    input  wire [7:0]  logit,
    input  wire [7:0]  scale,
    output reg  [22:0] mu
);

    localparam [22:0] MU_ONE   = 23'd65536;
    localparam [22:0] MU_CLAMP = 23'd6051102;

    // NORMALIZE
    wire       sign = logit[7];
    wire [3:0] field = logit[6:3];
    wire [2:0] mantissa = logit[2:0];

    reg signed [2:0] subnormal_exponent;
    reg        [2:0] subnormal_mantissa;

    always @* begin
        if (mantissa[2]) begin
            subnormal_exponent = 3'sd0;
            subnormal_mantissa = {mantissa[1:0], 1'b0};
        end else if (mantissa[1]) begin
            subnormal_exponent = -3'sd1;
            subnormal_mantissa = {mantissa[0], 2'b00};
        end else begin
            subnormal_exponent = -3'sd2;
            subnormal_mantissa = 3'd0;
        end
    end

    wire              is_zero = (field == 4'd0) && (mantissa == 3'd0);
    wire signed [9:0] exponent = ((field == 4'd0) ? $signed({{7{subnormal_exponent[2]}}, subnormal_exponent}) : $signed({6'd0, field}))
                               + $signed({2'd0, scale}) - 10'sd134;
    wire        [2:0] normal_mantissa = (field == 4'd0) ? subnormal_mantissa : mantissa;

    // Logits below 2^-18 in magnitude give exactly 2^16, those of 64 and above give 0 or the clamp.
    reg        constant_a;
    reg [22:0] constant_value_a;
    reg        sign_a;
    reg [4:0]  offset_a;
    reg [2:0]  mantissa_a;

    always @(posedge clk) begin
        constant_a       <= is_zero || exponent < -10'sd18 || exponent > 10'sd5;
        constant_value_a <= (is_zero || exponent < -10'sd18) ? MU_ONE :
                            sign                             ? MU_CLAMP : 23'd0;
        sign_a           <= sign;
        offset_a         <= exponent[4:0] + 5'd18;
        mantissa_a       <= normal_mantissa;
    end

    // LOOKUP
    wire [22:0] table_value;

    gate_mu_table u_table (
        .sign     (sign_a),
        .exponent (offset_a),
        .mantissa (mantissa_a),
        .mu       (table_value)
    );

    always @(posedge clk) begin
        mu <= constant_a ? constant_value_a : table_value;
    end

endmodule
