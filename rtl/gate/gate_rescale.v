// Rescales one E4M3 element by a power of two in steps of 1/512, correctly rounded.
module gate_rescale (
    input  wire        clk,
    input  wire [7:0]  element,
    input  wire [7:0]  scale,
    input  wire [15:0] shift,        // b16 or e16 - b16, in units of 2^-9
    input  wire [1:0]  mode,         // 0 Q~, 1 K'', 2 K~ element, 3 exponent only
    input  wire [7:0]  block_scale,
    output reg  [15:0] result,       // BF16, or E4M3 in the low byte
    output wire [9:0]  exponent,     // floor(log2 |x|) in the exponent mode
    output wire        nonzero
);

    localparam MODE_UP       = 2'd1;
    localparam MODE_QUANTIZE = 2'd2;

    // DECODE
    wire       sign_in     = element[7];
    wire [3:0] exponent_in = element[6:3];
    wire [2:0] mantissa_in = element[2:0];
    wire [3:0] significand_in = {exponent_in != 4'd0, mantissa_in};
    wire [6:0] whole_in = shift[15:9];
    wire [8:0] fraction_in = shift[8:0];
    wire       up = (mode == MODE_UP);

    wire signed [9:0] element_exponent = $signed({6'd0, (exponent_in == 4'd0) ? 4'd1 : exponent_in})
                                       + $signed({2'd0, scale}) - 10'sd137;
    // Both directions are summed, and the mode selects at the end, since it reaches every bit.
    wire signed [9:0] base_up = element_exponent + $signed({3'd0, whole_in}) + $signed({9'd0, fraction_in != 9'd0});
    wire signed [9:0] base_down = element_exponent - $signed({3'd0, whole_in});

    reg        sign_a;
    reg        zero_a;
    reg [3:0]  significand_a;
    reg [8:0]  index_a;
    reg [9:0]  base_a;
    reg [1:0]  mode_a;
    reg [7:0]  block_a;

    always @(posedge clk) begin
        sign_a        <= sign_in;
        zero_a        <= (significand_in == 4'd0);
        significand_a <= significand_in;
        index_a       <= up ? (9'd0 - fraction_in) : fraction_in;
        base_a        <= up ? base_up : base_down;
        mode_a        <= mode;
        block_a       <= block_scale;
    end

    // FRACTION LOOKUP
    wire [19:0] fraction_value;

    gate_fraction_table u_fraction (
        .index    (index_a),
        .fraction (fraction_value)
    );

    // EXPONENT CASES
    // The block exponent and the subnormal shift do not depend on the product, so they are formed
    // here for each of the five positions that its leading one can take.
    wire signed [9:0] block_base = $signed(base_a) - $signed({2'd0, block_a}) + 10'sd127;
    wire signed [9:0] subnormal_shift = $signed({2'd0, block_a}) - $signed(base_a) - 10'sd117;
    wire        [3:0] subnormal_rounding = (subnormal_shift > 10'sd25) ? 4'd14 : subnormal_shift[3:0] - 4'd11;

    reg        sign_b;
    reg        zero_b;
    reg [3:0]  significand_b;
    reg [19:0] fraction_b;
    reg [9:0]  exponent_base_b;
    reg [4:0]  subnormal_b;              // block exponent below -6 for a leading one at -1 .. 3
    reg [3:0]  subnormal_rounding_b;
    reg [1:0]  mode_b;

    always @(posedge clk) begin
        sign_b               <= sign_a;
        zero_b               <= zero_a;
        significand_b        <= significand_a;
        fraction_b           <= fraction_value;
        exponent_base_b      <= (mode_a == MODE_QUANTIZE) ? block_base : base_a;
        subnormal_b          <= {block_base < -10'sd9, block_base < -10'sd8, block_base < -10'sd7,
                                 block_base < -10'sd6, block_base < -10'sd5};
        subnormal_rounding_b <= subnormal_rounding;
        mode_b               <= mode_a;
    end

    // PRODUCT
    // The four rows are reduced to two by carry-save adders ahead of the single carry chain.
    wire [22:0] row_0 = {23{significand_b[0]}} & {3'd0, fraction_b};
    wire [22:0] row_1 = {23{significand_b[1]}} & {2'd0, fraction_b, 1'b0};
    wire [22:0] row_2 = {23{significand_b[2]}} & {1'd0, fraction_b, 2'b0};
    wire [22:0] row_3 = {23{significand_b[3]}} & {fraction_b, 3'b0};
    wire [22:0] save_sum = row_0 ^ row_1 ^ row_2;
    wire [22:0] save_carry = {(row_0[21:0] & row_1[21:0]) | (row_0[21:0] & row_2[21:0]) | (row_1[21:0] & row_2[21:0]), 1'b0};
    wire [22:0] final_sum = save_sum ^ save_carry ^ row_3;
    wire [22:0] final_carry = {(save_sum[21:0] & save_carry[21:0]) | (save_sum[21:0] & row_3[21:0]) | (save_carry[21:0] & row_3[21:0]), 1'b0};
    wire [22:0] product = final_sum + final_carry;

    reg        sign_c;
    reg        zero_c;
    reg [22:0] product_c;
    reg [9:0]  exponent_base_c;
    reg [4:0]  subnormal_c;
    reg [3:0]  subnormal_rounding_c;
    reg [1:0]  mode_c;

    always @(posedge clk) begin
        sign_c               <= sign_b;
        zero_c               <= zero_b;
        product_c            <= product;
        exponent_base_c      <= exponent_base_b;
        subnormal_c          <= subnormal_b;
        subnormal_rounding_c <= subnormal_rounding_b;
        mode_c               <= mode_b;
    end

    // NORMALIZE
    // The product lies in [2^18, 15 * 2^19], so its leading one gives floor(log2) of the scaled element.
    reg signed [9:0] leading;
    reg              subnormal;
    reg        [3:0] normal_rounding;    // rounding shift less 11 for a BF16 result

    always @* begin
        if (product_c[22]) begin
            leading         = 10'sd3;
            subnormal       = subnormal_c[4];
            normal_rounding = 4'd4;
        end else if (product_c[21]) begin
            leading         = 10'sd2;
            subnormal       = subnormal_c[3];
            normal_rounding = 4'd3;
        end else if (product_c[20]) begin
            leading         = 10'sd1;
            subnormal       = subnormal_c[2];
            normal_rounding = 4'd2;
        end else if (product_c[19]) begin
            leading         = 10'sd0;
            subnormal       = subnormal_c[1];
            normal_rounding = 4'd1;
        end else begin
            leading         = -10'sd1;
            subnormal       = subnormal_c[0];
            normal_rounding = 4'd0;
        end
    end

    reg [3:0] rounding_shift;            // rounding shift less 11

    always @* begin
        if (mode_c != MODE_QUANTIZE) begin
            rounding_shift = normal_rounding;
        end else if (!subnormal) begin
            rounding_shift = normal_rounding + 4'd4;
        end else begin
            rounding_shift = subnormal_rounding_c;
        end
    end

    reg        sign_d;
    reg        zero_d;
    reg [22:0] product_d;
    reg [3:0]  shift_d;              // rounding shift less 11
    reg [9:0]  exponent_d;
    reg        subnormal_d;
    reg [1:0]  mode_d;

    always @(posedge clk) begin
        sign_d      <= sign_c;
        zero_d      <= zero_c;
        product_d   <= product_c;
        shift_d     <= rounding_shift;
        exponent_d  <= $signed(exponent_base_c) + leading;
        subnormal_d <= subnormal;
        mode_d      <= mode_c;
    end

    // ROUND
    wire [12:0] shifted = product_d[22:10] >> shift_d;
    wire [22:0] sticky_mask = (23'd1 << (shift_d + 5'd10)) - 23'd1;
    wire        sticky = |(product_d & sticky_mask);
    wire [11:0] truncated = shifted[12:1];
    wire        round_up = shifted[0] & (sticky | truncated[0]);
    wire [8:0]  rounded = truncated[8:0] + {8'd0, round_up};

    reg        sign_e;
    reg        zero_e;
    reg [8:0]  rounded_e;
    reg [9:0]  exponent_e;
    reg        subnormal_e;
    reg [1:0]  mode_e;

    always @(posedge clk) begin
        sign_e      <= sign_d;
        zero_e      <= zero_d;
        rounded_e   <= rounded;
        exponent_e  <= exponent_d;
        subnormal_e <= subnormal_d;
        mode_e      <= mode_d;
    end

    // ENCODE
    wire signed [9:0] bf16_biased = $signed(exponent_e) + $signed({9'd0, rounded_e[8]}) + 10'sd127;
    wire [15:0] bf16 = (zero_e || bf16_biased < 10'sd1) ? 16'h0000 :
                       (bf16_biased > 10'sd254)         ? {sign_e, 15'h7F7F} :
                                                          {sign_e, bf16_biased[7:0], rounded_e[6:0]};

    wire signed [9:0] e4m3_normal_field = $signed(exponent_e) + $signed({9'd0, rounded_e[4]}) + 10'sd7;
    wire [9:0] e4m3_field = subnormal_e ? {9'd0, rounded_e[3]} : e4m3_normal_field;
    wire       e4m3_zero = zero_e || (subnormal_e && rounded_e[3:0] == 4'd0);
    wire       e4m3_saturate = !e4m3_field[9] && (e4m3_field > 10'd15 || (e4m3_field == 10'd15 && rounded_e[2:0] == 3'd7));
    wire [7:0] e4m3 = e4m3_zero     ? 8'h00 :
                      e4m3_saturate ? {sign_e, 7'h7E} :
                                      {sign_e, e4m3_field[3:0], rounded_e[2:0]};

    always @* begin
        if (mode_e == MODE_QUANTIZE) begin
            result = {8'd0, e4m3};
        end else begin
            result = bf16;
        end
    end

    assign exponent = exponent_e;
    assign nonzero = !zero_e;

endmodule
