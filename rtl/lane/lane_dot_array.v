// Dot-product array: products, exponent maximum, aligned truncation and the partial sum.
module lane_dot_array #(
    parameter DOT_WIDTH = 16
) (
    input  wire                    clk,
    input  wire [DOT_WIDTH-1:0]    x_sign,
    input  wire [DOT_WIDTH*10-1:0] x_exponent,
    input  wire [DOT_WIDTH*8-1:0]  x_significand,
    input  wire [DOT_WIDTH-1:0]    y_sign,
    input  wire [DOT_WIDTH*10-1:0] y_exponent,
    input  wire [DOT_WIDTH*8-1:0]  y_significand,
    output reg  [44:0]             partial_sum,     // worth partial_sum x 2^(maximum - 38)
    output reg  [10:0]             maximum,
    output wire [10:0]             next_maximum,    // maximum of the cycle one stage behind
    output wire                    next_nonzero
);

    localparam HALF    = DOT_WIDTH / 2;
    localparam EIGHTH  = DOT_WIDTH / 8;
    localparam TERMS   = DOT_WIDTH + 1;

    genvar lane;
    genvar pair;
    genvar group;
    genvar row;

    // STAGE 1: PRODUCTS AND FIRST MAXIMUM LEVEL
    // Keys order exponents as unsigned numbers, with bit 11 set for a non-zero product.
    // Pipeline registers are vectors, lane 0 in the low bits, because synthesis merged arrays into wide words
    // whose register names then matched other elements of the RTL.
    reg  [DOT_WIDTH*16-1:0] product1;
    reg  [DOT_WIDTH*11-1:0] exponent1;
    reg  [DOT_WIDTH-1:0]    sign1;
    reg  [HALF*12-1:0]      key1;

    wire [11:0]            key0 [0:DOT_WIDTH-1];

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_product
            wire [7:0]  left_significand  = x_significand[lane*8 +: 8];
            wire [7:0]  right_significand = y_significand[lane*8 +: 8];
            wire [10:0] sum_exponent      = {x_exponent[lane*10+9], x_exponent[lane*10 +: 10]} + {y_exponent[lane*10+9], y_exponent[lane*10 +: 10]};
            wire        product_nonzero   = (left_significand != 8'd0) && (right_significand != 8'd0);
            wire [127:0] partial_products;
            wire [15:0]  product_sum;
            wire [15:0]  product_carry;

            for (row = 0; row < 8; row = row + 1) begin : g_row
                assign partial_products[row*16 +: 16] = right_significand[row] ? ({8'd0, left_significand} << row) : 16'd0;
            end

            lane_compress #(
                .COUNT (8),
                .WIDTH (16)
            ) u_product (
                .terms (partial_products),
                .sum   (product_sum),
                .carry (product_carry)
            );

            assign key0[lane] = {product_nonzero, ~sum_exponent[10], sum_exponent[9:0]};

            always @(posedge clk) begin
                product1[lane*16 +: 16]  <= product_sum + product_carry;
                exponent1[lane*11 +: 11] <= sum_exponent;
                sign1[lane]     <= x_sign[lane] ^ y_sign[lane];
            end
        end

        for (pair = 0; pair < HALF; pair = pair + 1) begin : g_key1
            always @(posedge clk) begin
                key1[pair*12 +: 12] <= (key0[2*pair+1] > key0[2*pair]) ? key0[2*pair+1] : key0[2*pair];
            end
        end
    endgenerate

    // STAGE 2: MAXIMUM OF EACH QUARTER
    reg  [DOT_WIDTH*16-1:0] product2;
    reg  [DOT_WIDTH*11-1:0] exponent2;
    reg  [DOT_WIDTH-1:0]    sign2;
    reg  [EIGHTH*12-1:0]    key2;

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_stage2
            always @(posedge clk) begin
                product2[lane*16 +: 16]  <= product1[lane*16 +: 16];
                exponent2[lane*11 +: 11] <= exponent1[lane*11 +: 11];
            end
        end

        for (group = 0; group < EIGHTH; group = group + 1) begin : g_key2
            wire [11:0] key_a = key1[(4*group)*12 +: 12];
            wire [11:0] key_b = key1[(4*group+1)*12 +: 12];
            wire [11:0] key_c = key1[(4*group+2)*12 +: 12];
            wire [11:0] key_d = key1[(4*group+3)*12 +: 12];
            wire [11:0] low   = (key_b > key_a) ? key_b : key_a;
            wire [11:0] high  = (key_d > key_c) ? key_d : key_c;

            always @(posedge clk) begin
                key2[group*12 +: 12] <= (high > low) ? high : low;
            end
        end
    endgenerate

    always @(posedge clk) begin
        sign2 <= sign1;
    end

    // STAGE 3: MAXIMUM AND DISTANCES
    // Every lane measures its distance to each quarter's maximum while the quarters are compared
    reg  [11:0] key_maximum;
    reg  [7:0]  winner;
    integer     quarter;

    always @(*) begin
        key_maximum = key2[11:0];
        winner      = 8'd0;
        for (quarter = 1; quarter < EIGHTH; quarter = quarter + 1) begin
            if (key2[quarter*12 +: 12] > key_maximum) begin
                key_maximum = key2[quarter*12 +: 12];
                winner      = quarter[7:0];
            end
        end
    end

    wire [10:0] exponent_maximum = {~key_maximum[10], key_maximum[9:0]};

    reg  [DOT_WIDTH*17-1:0] term3;                  // sign and one's complement magnitude
    reg  [DOT_WIDTH*6-1:0]  distance3;
    reg  [10:0]            maximum3;
    reg                    nonzero3;
    reg  [5:0]             negative3;
    reg  [5:0]             negative_count;
    integer                negative;

    always @(*) begin
        negative_count = 6'd0;
        for (negative = 0; negative < DOT_WIDTH; negative = negative + 1) begin
            negative_count = negative_count + {5'd0, sign2[negative]};
        end
    end

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_align
            wire [11*EIGHTH-1:0] distances;

            for (group = 0; group < EIGHTH; group = group + 1) begin : g_distance
                assign distances[group*11 +: 11] = {~key2[group*12+10], key2[group*12 +: 10]} - exponent2[lane*11 +: 11];
            end

            wire [10:0] distance = distances[winner*11 +: 11];
            wire        too_far  = (distance[10:6] != 5'd0) || (distance[5:0] >= 6'd40);

            // A negative product enters as its one's complement here, ahead of the shift, which then fills with the sign
            wire [16:0] signed_product = {sign2[lane], product2[lane*16 +: 16] ^ {16{sign2[lane]}}};

            always @(posedge clk) begin
                term3[lane*17 +: 17]   <= too_far ? {17{sign2[lane]}} : signed_product;
                distance3[lane*6 +: 6] <= distance[5:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        maximum3  <= exponent_maximum;
        nonzero3  <= key_maximum[11];
        negative3 <= negative_count;
    end

    // STAGE 4: ALIGNMENT AND CARRY-SAVE SUM
    // The count of negative terms completes the negation of the one's complement terms
    wire [TERMS*45-1:0]   terms;
    wire [44:0]           terms_sum;
    wire [44:0]           terms_carry;

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_term
            wire        term_sign = term3[lane*17+16];
            wire [44:0] unshifted = {{5{term_sign}}, term3[lane*17 +: 16], {24{term_sign}}};

            assign terms[lane*45 +: 45] = $signed(unshifted) >>> distance3[lane*6 +: 6];
        end
    endgenerate

    assign terms[DOT_WIDTH*45 +: 45] = {39'd0, negative3};

    lane_compress #(
        .COUNT (TERMS),
        .WIDTH (45)
    ) u_terms (
        .terms (terms),
        .sum   (terms_sum),
        .carry (terms_carry)
    );

    reg  [44:0] sum4;
    reg  [44:0] carry4;
    reg  [10:0] maximum4;
    reg         nonzero4;

    always @(posedge clk) begin
        sum4     <= terms_sum;
        carry4   <= terms_carry;
        maximum4 <= maximum3;
        nonzero4 <= nonzero3;
    end

    // STAGE 5: PARTIAL SUM
    always @(posedge clk) begin
        partial_sum <= sum4 + carry4;
        maximum     <= maximum4;
    end

    assign next_maximum = maximum4;
    assign next_nonzero = nonzero4;

endmodule
