// Two-stage FP32 multiply rounded to nearest even, with subnormal results kept.
module lane_fp32_multiply (
    input  wire        clk,
    input  wire [31:0] scale,         // the decay, a normal number at most 1
    input  wire [31:0] value,
    input  wire        clear,         // the product is +0 whatever the value
    output reg  [31:0] product
);

    // STAGE 1: CARRY-SAVE PRODUCT
    wire [7:0]  scale_field = scale[30:23];
    wire [7:0]  value_field = value[30:23];
    wire [23:0] scale_significand = {scale_field != 8'd0, scale[22:0]};
    wire [23:0] value_significand = {value_field != 8'd0, value[22:0]};

    wire [24*48-1:0] partial_products;
    wire [47:0]      product_sum;
    wire [47:0]      product_carry;

    genvar row;

    generate
        for (row = 0; row < 24; row = row + 1) begin : g_row
            assign partial_products[row*48 +: 48] = scale_significand[row] ? ({24'd0, value_significand} << row) : 48'd0;
        end
    endgenerate

    lane_compress #(
        .COUNT (24),
        .WIDTH (48)
    ) u_product (
        .terms (partial_products),
        .sum   (product_sum),
        .carry (product_carry)
    );

    // The 2^-149 grid sits at bit 151 - (sum of the biased exponents) of the product
    wire [8:0]         field_sum          = {1'b0, (scale_field == 8'd0) ? 8'd1 : scale_field} + {1'b0, (value_field == 8'd0) ? 8'd1 : value_field};
    wire signed [10:0] position_subnormal = 11'sd151 - $signed({2'b00, field_sum});

    reg  [47:0]        sum1;
    reg  [47:0]        carry1;
    reg  signed [10:0] position1;
    reg  [5:0]         drop1;
    reg  [9:0]         field_base1;
    reg                sign1;
    reg                zero1;

    always @(posedge clk) begin
        sum1        <= product_sum;
        carry1      <= product_carry;
        position1   <= position_subnormal;
        drop1       <= (position_subnormal > 11'sd49) ? 6'd49 : (position_subnormal[5:0] - 6'd1);
        field_base1 <= {1'b0, field_sum} - 10'd127;
        sign1       <= scale[31] ^ value[31];
        zero1       <= clear || (scale_significand == 24'd0) || (value_significand == 24'd0);
    end

    // STAGE 2: ROUND
    // A normal result keeps bits 47..24 or 46..23. A product without bit 46 or 47 comes from a subnormal
    // value and is subnormal itself, because the decay is at most 1.
    wire [47:0] full = sum1 + carry1;

    wire        subnormal = (position1 > (full[47] ? 11'sd24 : 11'sd23)) || (full[47:46] == 2'b00);

    wire [47:0] shifted_subnormal = full >> drop1;
    wire        sticky_subnormal  = |(full & ~({48{1'b1}} << drop1));

    wire [23:0] kept   = subnormal ? shifted_subnormal[24:1] : (full[47] ? full[47:24] : full[46:23]);
    wire        guard  = subnormal ? shifted_subnormal[0] : (full[47] ? full[23] : full[22]);
    wire        sticky = subnormal ? sticky_subnormal : (full[47] ? (|full[22:0]) : (|full[21:0]));

    wire [9:0]  field_normal = field_base1 + {9'd0, full[47]};
    wire        overflow     = !subnormal && (field_normal >= 10'd255);
    wire [7:0]  field        = subnormal ? 8'd0 : field_normal[7:0];

    wire        round_up = guard && (sticky || kept[0]);
    wire [30:0] rounded  = {field, kept[22:0]} + {30'd0, round_up};

    always @(posedge clk) begin
        if (zero1 || (rounded == 31'd0)) begin
            product <= 32'd0;
        end else if (overflow || (rounded[30:23] == 8'hFF)) begin
            product <= {sign1, 31'h7F7FFFFF};
        end else begin
            product <= {sign1, rounded};
        end
    end

endmodule
