// Rounds an accumulator value to BF16 or FP32 in four pipeline stages.
module lane_round (
    input  wire        clk,
    input  wire [47:0] acc,           // two's complement
    input  wire [10:0] exponent,      // value is acc x 2^(exponent - 38)
    input  wire        nonzero,       // accumulation saw a non-zero cycle
    input  wire        fp32,          // 1: FP32 with subnormals, 0: BF16 with flush
    output reg  [31:0] result         // BF16 in bits 15:0
);

    // STAGE 1: MAGNITUDE
    reg  [47:0] mag1;
    reg  [10:0] exponent1;
    reg         sign1;
    reg         zero1;
    reg         fp32_1;

    always @(posedge clk) begin
        mag1      <= acc[47] ? (~acc + 48'd1) : acc;
        exponent1 <= exponent;
        sign1     <= acc[47];
        zero1     <= !nonzero || (acc == 48'd0);
        fp32_1    <= fp32;
    end

    // STAGE 2: ROUNDING POSITION
    wire [5:0]  msb;
    wire        mag_found;

    lane_priority #(
        .LEVELS (6)
    ) u_leading (
        .value    ({17'd0, mag1[46:0]}),
        .position (msb),
        .found    (mag_found)
    );

    // lsb is the weight of the last kept bit relative to bit 0 of mag
    wire signed [12:0] lsb_normal    = $signed({7'd0, msb}) - (fp32_1 ? 13'sd23 : 13'sd7);
    wire signed [12:0] lsb_subnormal = -13'sd111 - $signed({{2{exponent1[10]}}, exponent1});
    wire               use_subnormal = fp32_1 && (lsb_subnormal > lsb_normal);
    wire signed [12:0] lsb           = use_subnormal ? lsb_subnormal : lsb_normal;
    wire signed [12:0] drop          = lsb + 13'sd23;

    reg  [47:0] mag2;
    reg  [6:0]  drop2;                // bits shifted out below the guard bit
    reg  [12:0] exponent_base2;       // lsb + exponent
    reg         sign2;
    reg         zero2;
    reg         fp32_2;

    always @(posedge clk) begin
        mag2           <= mag1;
        drop2          <= (drop > 13'sd72) ? 7'd73 : drop[6:0];
        exponent_base2 <= lsb + $signed({{2{exponent1[10]}}, exponent1});
        sign2          <= sign1;
        zero2          <= zero1;
        fp32_2         <= fp32_1;
    end

    // STAGE 3: SHIFT, GUARD AND STICKY
    wire [71:0] extended = {mag2, 24'd0};
    wire [71:0] shifted  = extended >> drop2;
    wire [71:0] dropped  = extended & ~({72{1'b1}} << drop2);

    reg  [23:0] kept3;
    reg         guard3;
    reg         sticky3;
    reg  [12:0] exponent_base3;
    reg         sign3;
    reg         zero3;
    reg         fp32_3;

    always @(posedge clk) begin
        kept3          <= shifted[24:1];
        guard3         <= shifted[0];
        sticky3        <= |dropped;
        exponent_base3 <= exponent_base2;
        sign3          <= sign2;
        zero3          <= zero2;
        fp32_3         <= fp32_2;
    end

    // STAGE 4: ROUND AND PACK
    wire        round_up = guard3 && (sticky3 || kept3[0]);
    wire [24:0] rounded  = {1'b0, kept3} + {24'd0, round_up};

    // Unbiased exponent of the leading kept bit, before any rounding carry
    wire signed [12:0] leading_bf16 = $signed(exponent_base3) - 13'sd31;
    wire signed [12:0] leading_fp32 = $signed(exponent_base3) - 13'sd15;

    wire signed [12:0] exponent_bf16 = leading_bf16 + (rounded[8] ? 13'sd1 : 13'sd0);
    wire signed [12:0] exponent_fp32 = leading_fp32 + (rounded[24] ? 13'sd1 : 13'sd0);

    wire [6:0]  mantissa_bf16 = rounded[8] ? 7'd0 : rounded[6:0];
    wire [22:0] mantissa_fp32 = rounded[24] ? 23'd0 : rounded[22:0];
    wire        normal_fp32   = rounded[24] || rounded[23];

    reg  [31:0] formatted;

    always @(*) begin
        if (fp32_3) begin
            if (zero3 || (rounded == 25'd0)) begin
                formatted = 32'd0;
            end else if (!normal_fp32) begin
                formatted = {sign3, 8'd0, rounded[22:0]};
            end else if (exponent_fp32 > 13'sd127) begin
                formatted = {sign3, 31'h7F7FFFFF};
            end else begin
                formatted = {sign3, exponent_fp32[7:0] + 8'd127, mantissa_fp32};
            end
        end else begin
            if (zero3 || (exponent_bf16 < -13'sd126)) begin
                formatted = 32'd0;
            end else if (exponent_bf16 > 13'sd127) begin
                formatted = {16'd0, sign3, 15'h7F7F};
            end else begin
                formatted = {16'd0, sign3, exponent_bf16[7:0] + 8'd127, mantissa_bf16};
            end
        end
    end

    always @(posedge clk) begin
        result <= formatted;
    end

endmodule
