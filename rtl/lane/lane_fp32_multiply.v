// Four-stage FP32 multiply rounded to nearest even, with subnormal results kept.
module lane_fp32_multiply (
    input  wire        clk,
    input  wire [31:0] scale,         // the decay, a normal number at most 1
    input  wire [31:0] value,
    input  wire        clear,         // the product is +0 whatever the value
    output reg  [31:0] product
);

    // STAGE 1: PARTIAL PRODUCTS TO FOUR ROWS
    wire [7:0]  scale_field = scale[30:23];
    wire [7:0]  value_field = value[30:23];
    wire [23:0] scale_significand = {scale_field != 8'd0, scale[22:0]};
    wire [23:0] value_significand = {value_field != 8'd0, value[22:0]};

    wire [24*48-1:0] partial_products;
    wire [47:0]      low_sum;
    wire [47:0]      low_carry;
    wire [47:0]      high_sum;
    wire [47:0]      high_carry;

    genvar row;

    generate
        for (row = 0; row < 24; row = row + 1) begin : g_row
            assign partial_products[row*48 +: 48] = scale_significand[row] ? ({24'd0, value_significand} << row) : 48'd0;
        end
    endgenerate

    lane_compress #(
        .COUNT (12),
        .WIDTH (48)
    ) u_low (
        .terms (partial_products[0 +: 12*48]),
        .sum   (low_sum),
        .carry (low_carry)
    );

    lane_compress #(
        .COUNT (12),
        .WIDTH (48)
    ) u_high (
        .terms (partial_products[12*48 +: 12*48]),
        .sum   (high_sum),
        .carry (high_carry)
    );

    wire [8:0]  field_sum = {1'b0, (scale_field == 8'd0) ? 8'd1 : scale_field} + {1'b0, (value_field == 8'd0) ? 8'd1 : value_field};

    reg  [4*48-1:0] rows1;
    reg  [8:0]      field_sum1;
    reg             sign1;
    reg             zero1;

    always @(posedge clk) begin
        rows1      <= {high_carry, high_sum, low_carry, low_sum};
        field_sum1 <= field_sum;
        sign1      <= scale[31] ^ value[31];
        zero1      <= clear || (scale_significand == 24'd0) || (value_significand == 24'd0);
    end

    // STAGE 2: FULL PRODUCT AND EXPONENT
    wire [47:0] rows_sum;
    wire [47:0] rows_carry;

    lane_compress #(
        .COUNT (4),
        .WIDTH (48)
    ) u_rows (
        .terms (rows1),
        .sum   (rows_sum),
        .carry (rows_carry)
    );

    // The 2^-149 grid sits at bit 151 - (sum of the biased exponents) of the product
    wire signed [10:0] position_subnormal = 11'sd151 - $signed({2'b00, field_sum1});

    reg  [47:0]        full2;
    reg  signed [10:0] position2;
    reg  [5:0]         drop2;
    reg  [9:0]         field_base2;
    reg                sign2;
    reg                zero2;

    always @(posedge clk) begin
        full2       <= rows_sum + rows_carry;
        position2   <= position_subnormal;
        drop2       <= (position_subnormal > 11'sd49) ? 6'd49 : (position_subnormal[5:0] - 6'd1);
        field_base2 <= {1'b0, field_sum1} - 10'd127;
        sign2       <= sign1;
        zero2       <= zero1;
    end

    // STAGE 3: ROUNDING POSITION, GUARD AND STICKY
    // A normal result keeps bits 47..24 or 46..23. A product without bit 46 or 47 comes from a subnormal
    // value and is subnormal itself, because the decay is at most 1.
    wire        subnormal = (position2 > (full2[47] ? 11'sd24 : 11'sd23)) || (full2[47:46] == 2'b00);

    wire [47:0] shifted_subnormal = full2 >> drop2;
    wire        sticky_subnormal  = |(full2 & ~({48{1'b1}} << drop2));

    wire [9:0]  field_normal = field_base2 + {9'd0, full2[47]};

    reg  [23:0] kept3;
    reg         guard3;
    reg         sticky3;
    reg  [7:0]  field3;
    reg         overflow3;
    reg         sign3;
    reg         zero3;

    always @(posedge clk) begin
        kept3     <= subnormal ? shifted_subnormal[24:1] : (full2[47] ? full2[47:24] : full2[46:23]);
        guard3    <= subnormal ? shifted_subnormal[0] : (full2[47] ? full2[23] : full2[22]);
        sticky3   <= subnormal ? sticky_subnormal : (full2[47] ? (|full2[22:0]) : (|full2[21:0]));
        field3    <= subnormal ? 8'd0 : field_normal[7:0];
        overflow3 <= !subnormal && (field_normal >= 10'd255);
        sign3     <= sign2;
        zero3     <= zero2;
    end

    // STAGE 4: ROUND
    wire        round_up = guard3 && (sticky3 || kept3[0]);
    wire [30:0] rounded;

    lane_increment #(
        .WIDTH  (31),
        .LEVELS (5)
    ) u_round (
        .value ({field3, kept3[22:0]}),
        .carry (round_up),
        .sum   (rounded)
    );

    always @(posedge clk) begin
        if (zero3 || (rounded == 31'd0)) begin
            product <= 32'd0;
        end else if (overflow3 || (rounded[30:23] == 8'hFF)) begin
            product <= {sign3, 31'h7F7FFFFF};
        end else begin
            product <= {sign3, rounded};
        end
    end

endmodule
