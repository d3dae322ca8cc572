// Three-stage FP32 add rounded to nearest even, with subnormal results kept.
module lane_fp32_add (
    input  wire        clk,
    input  wire [31:0] left,
    input  wire [31:0] right,
    output reg  [31:0] sum
);

    // STAGE 1: ALIGN
    // Operands are ordered by exponent alone, so only equal exponents can leave a negative difference
    wire [7:0]  left_field  = (left[30:23] == 8'd0) ? 8'd1 : left[30:23];
    wire [7:0]  right_field = (right[30:23] == 8'd0) ? 8'd1 : right[30:23];
    wire [8:0]  left_ahead  = {1'b0, left_field} - {1'b0, right_field};
    wire [8:0]  right_ahead = {1'b0, right_field} - {1'b0, left_field};
    wire        swap        = left_ahead[8];

    wire [31:0] larger   = swap ? right : left;
    wire [31:0] smaller  = swap ? left : right;
    wire [7:0]  distance = swap ? right_ahead[7:0] : left_ahead[7:0];
    wire [4:0]  shift    = (distance > 8'd27) ? 5'd27 : distance[4:0];

    wire [26:0] smaller_extended = {smaller[30:23] != 8'd0, smaller[22:0], 3'd0};
    wire [26:0] smaller_shifted  = smaller_extended >> shift;
    wire        sticky_align     = |(smaller_extended & ~({27{1'b1}} << shift));

    reg  [26:0] larger1;
    reg  [26:0] aligned1;
    reg         subtract1;
    reg  [7:0]  field1;
    reg         sign1;

    always @(posedge clk) begin
        larger1   <= {larger[30:23] != 8'd0, larger[22:0], 3'd0};
        aligned1  <= {smaller_shifted[26:1], smaller_shifted[0] | sticky_align};
        subtract1 <= larger[31] ^ smaller[31];
        field1    <= swap ? right_field : left_field;
        sign1     <= larger[31];
    end

    // STAGE 2: ADD AND LEADING ZEROS
    // A negative difference only follows equal exponents, where nothing was shifted out, so it is negated exactly
    wire [27:0] forward  = subtract1 ? ({1'b0, larger1} - {1'b0, aligned1}) : ({1'b0, larger1} + {1'b0, aligned1});
    wire [27:0] backward = {1'b0, aligned1} - {1'b0, larger1};
    wire        turned   = subtract1 && forward[27];
    wire [27:0] total    = turned ? backward : forward;

    wire [4:0]  top_position;
    wire        total_found;

    lane_priority #(
        .LEVELS (5)
    ) u_leading (
        .value    ({5'd0, total[26:0]}),
        .position (top_position),
        .found    (total_found)
    );

    // Normalization stops at the smallest exponent, which leaves a subnormal result
    wire [4:0]  leading_zeros = total_found ? (5'd26 - top_position) : 5'd27;
    wire [7:0]  shift_limit   = field1 - 8'd1;

    reg  [27:0] total2;
    reg  [4:0]  left_shift2;
    reg  [7:0]  field2;
    reg         sign2;

    always @(posedge clk) begin
        total2      <= total;
        left_shift2 <= ({3'd0, leading_zeros} > shift_limit) ? shift_limit[4:0] : leading_zeros;
        field2      <= field1;
        sign2       <= sign1 ^ turned;
    end

    // STAGE 3: NORMALIZE AND ROUND
    wire [26:0] normalized = total2[26:0] << left_shift2;

    wire [23:0] kept   = total2[27] ? total2[27:4] : normalized[26:3];
    wire        guard  = total2[27] ? total2[3] : normalized[2];
    wire        sticky = total2[27] ? (|total2[2:0]) : (|normalized[1:0]);

    wire [8:0]  field_wide = total2[27] ? ({1'b0, field2} + 9'd1) : (normalized[26] ? ({1'b0, field2} - {4'd0, left_shift2}) : 9'd0);
    wire        round_up   = guard && (sticky || kept[0]);
    wire [30:0] rounded;

    lane_increment #(
        .WIDTH  (31),
        .LEVELS (5)
    ) u_round (
        .value ({field_wide[7:0], kept[22:0]}),
        .carry (round_up),
        .sum   (rounded)
    );

    always @(posedge clk) begin
        if (total2 == 28'd0) begin
            sum <= 32'd0;
        end else if ((field_wide >= 9'd255) || (rounded[30:23] == 8'hFF)) begin
            sum <= {sign2, 31'h7F7FFFFF};
        end else begin
            sum <= {sign2, rounded};
        end
    end

endmodule
