// Log-gate magnitude of one E4M3 gate logit, two cycles from input to output.
module gate_mu (
    input  wire        clk,
    input  wire [7:0]  logit,
    input  wire [7:0]  scale,
    output reg  [22:0] mu
);

    localparam [4:0] OFFSET_SMALL = 5'd24;
    localparam [4:0] OFFSET_LARGE = 5'd25;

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
    // The table holds both cases at offsets that no exponent reaches, so its output needs no mux.
    reg        sign_a;
    reg [4:0]  offset_a;
    reg [2:0]  mantissa_a;

    always @(posedge clk) begin
        sign_a     <= sign;
        mantissa_a <= normal_mantissa;
        if (is_zero || exponent < -10'sd18) begin
            offset_a <= OFFSET_SMALL;
        end else if (exponent > 10'sd5) begin
            offset_a <= OFFSET_LARGE;
        end else begin
            offset_a <= exponent[4:0] + 5'd18;
        end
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
        mu <= table_value;
    end

endmodule
