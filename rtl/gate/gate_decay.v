// Decay vector of one head, FP32(2^(-E/2^20)) for each of its 64 key dimensions.
module gate_decay (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire [1:0]   start_head,
    input  wire         start_half,
    input  wire [53:0]  pair,            // {E[2i+1], E[2i]} at the head of the prefix-sum ring
    output wire         take,
    output wire         taking,
    output wire         busy,
    output reg          word_valid,
    output reg  [127:0] word_data,
    output wire [7:0]   word_address,
    output reg  [1:0]   word_lane,
    input  wire         word_accept
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_TAKE     = 3'd1;
    localparam STATE_WAIT     = 3'd2;
    localparam STATE_LOAD     = 3'd3;
    localparam STATE_MIDDLE   = 3'd4;
    localparam STATE_SUBTRACT = 3'd5;
    localparam STATE_FINE     = 3'd6;
    localparam STATE_STORE    = 3'd7;

    reg [2:0]  state;
    reg [5:0]  pairs_left;
    reg        second;
    reg        follows;                  // another pair was taken for this head
    reg [3:0]  word_index;
    reg [1:0]  slot;
    reg        half;
    reg [2:0]  digit_count;
    reg        fine_done;                // the subtract ends the fine pass
    reg [26:0] pair_high;
    reg [26:0] current;                  // next E to load, indexes the tables
    reg [6:0]  whole;                    // integer part of the E in the datapath
    reg [53:0] value;
    reg [47:0] digits;                   // complement still to multiply, low byte next
    reg [61:0] product_sum;              // value times the digit, in carry-save form
    reg [61:0] product_carry;
    reg [53:0] partial;

    // FACTOR TABLES
    // The table outputs are registered, so current moves to the next E at the first subtract,
    // at least seven cycles before the load that needs it.
    wire [53:0] coarse;
    wire [47:0] middle;
    wire [39:0] fine;
    reg  [53:0] coarse_q;
    reg  [47:0] middle_q;
    reg  [39:0] fine_q;

    gate_decay_coarse_table u_coarse (
        .index  (current[19:13]),
        .factor (coarse)
    );

    gate_decay_middle_table u_middle (
        .index      (current[12:6]),
        .complement (middle)
    );

    gate_decay_fine_table u_fine (
        .index      (current[5:0]),
        .complement (fine)
    );

    always @(posedge clk) begin
        coarse_q <= coarse;
        middle_q <= middle;
        fine_q   <= fine;
    end

    // DIGIT-SERIAL PRODUCT
    // One byte of the complement is multiplied a cycle, kept in carry-save form, and added to the
    // partial sum in the next cycle with the byte below dropped, so the partial sum ends as
    // floor(value * complement / 2^(8 * digits)). The last addition aligns it to 2^53 instead, and
    // the subtract takes it from the value a cycle later, so no cycle holds two wide carry chains.
    wire [61:0] row_0 = {8'd0, value & {54{digits[0]}}};
    wire [61:0] row_1 = {7'd0, value & {54{digits[1]}}, 1'd0};
    wire [61:0] row_2 = {6'd0, value & {54{digits[2]}}, 2'd0};
    wire [61:0] row_3 = {5'd0, value & {54{digits[3]}}, 3'd0};
    wire [61:0] row_4 = {4'd0, value & {54{digits[4]}}, 4'd0};
    wire [61:0] row_5 = {3'd0, value & {54{digits[5]}}, 5'd0};
    wire [61:0] row_6 = {2'd0, value & {54{digits[6]}}, 6'd0};
    wire [61:0] row_7 = {1'd0, value & {54{digits[7]}}, 7'd0};

    // CARRY-SAVE TREE
    wire [61:0] sum_a = row_0 ^ row_1 ^ row_2;
    wire [61:0] carry_a = {(row_0[60:0] & row_1[60:0]) | (row_0[60:0] & row_2[60:0]) | (row_1[60:0] & row_2[60:0]), 1'b0};
    wire [61:0] sum_b = row_3 ^ row_4 ^ row_5;
    wire [61:0] carry_b = {(row_3[60:0] & row_4[60:0]) | (row_3[60:0] & row_5[60:0]) | (row_4[60:0] & row_5[60:0]), 1'b0};
    wire [61:0] sum_c = sum_a ^ carry_a ^ sum_b;
    wire [61:0] carry_c = {(sum_a[60:0] & carry_a[60:0]) | (sum_a[60:0] & sum_b[60:0]) | (carry_a[60:0] & sum_b[60:0]), 1'b0};
    wire [61:0] sum_d = carry_b ^ row_6 ^ row_7;
    wire [61:0] carry_d = {(carry_b[60:0] & row_6[60:0]) | (carry_b[60:0] & row_7[60:0]) | (row_6[60:0] & row_7[60:0]), 1'b0};
    wire [61:0] sum_e = sum_c ^ carry_c ^ sum_d;
    wire [61:0] carry_e = {(sum_c[60:0] & carry_c[60:0]) | (sum_c[60:0] & sum_d[60:0]) | (carry_c[60:0] & sum_d[60:0]), 1'b0};
    wire [61:0] sum_f = sum_e ^ carry_e ^ carry_d;
    wire [61:0] carry_f = {(sum_e[60:0] & carry_e[60:0]) | (sum_e[60:0] & carry_d[60:0]) | (carry_e[60:0] & carry_d[60:0]), 1'b0};

    // ACCUMULATION
    wire        multiply = (state == STATE_MIDDLE) || (state == STATE_FINE);
    wire        last_digit = (state == STATE_MIDDLE) ? (digit_count == 3'd6) : (digit_count == 3'd5);
    wire [61:0] partial_wide = {8'd0, partial};
    wire [61:0] merged_sum = product_sum ^ product_carry ^ partial_wide;
    wire [61:0] merged_carry = {(product_sum[60:0] & product_carry[60:0]) | (product_sum[60:0] & partial_wide[60:0])
                                | (product_carry[60:0] & partial_wide[60:0]), 1'b0};
    wire [61:0] accumulated = merged_sum + merged_carry;

    // NEXT E
    wire        fetch = (state == STATE_SUBTRACT) && !fine_done;
    wire        take_next = fetch && second && (pairs_left != 6'd0);

    // ROUNDING TO FP32
    wire        exactly_one = value[53];
    wire [23:0] rounded = value[52:29] + {23'd0, value[28]};
    wire [31:0] result = exactly_one ? {1'b0, 8'd127 - {1'b0, whole}, 23'd0}
                                     : {1'b0, 8'd126 - {1'b0, whole}, rounded[22:0]};

    assign take = (state == STATE_TAKE) || take_next;
    assign taking = (pairs_left != 6'd0);
    assign busy = (state != STATE_IDLE) || word_valid;
    assign word_address = {3'b100, half, word_index};

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            pairs_left  <= 6'd0;
            second      <= 1'b0;
            follows     <= 1'b0;
            word_index  <= 4'd0;
            slot        <= 2'd0;
            half        <= 1'b0;
            digit_count <= 3'd0;
            fine_done   <= 1'b0;
            word_valid  <= 1'b0;
            word_lane   <= 2'd0;
        end else begin
            if (word_valid && word_accept) begin
                word_valid <= 1'b0;
                word_index <= word_index + 4'd1;
            end
            if (take) begin
                pairs_left <= pairs_left - 6'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state      <= STATE_TAKE;
                        pairs_left <= 6'd32;
                        word_index <= 4'd0;
                        slot       <= 2'd0;
                        half       <= start_half;
                        word_lane  <= start_head;
                    end
                end
                STATE_TAKE: begin
                    state  <= STATE_WAIT;
                    second <= 1'b0;
                end
                STATE_WAIT: begin
                    state <= STATE_LOAD;
                end
                STATE_LOAD: begin
                    state       <= STATE_MIDDLE;
                    digit_count <= 3'd0;
                    fine_done   <= 1'b0;
                    follows     <= 1'b0;
                end
                STATE_MIDDLE: begin
                    digit_count <= digit_count + 3'd1;
                    if (last_digit) begin
                        state <= STATE_SUBTRACT;
                    end
                end
                STATE_SUBTRACT: begin
                    digit_count <= 3'd0;
                    fine_done   <= 1'b1;
                    state       <= fine_done ? STATE_STORE : STATE_FINE;
                    if (take_next) begin
                        follows <= 1'b1;
                    end
                end
                STATE_FINE: begin
                    digit_count <= digit_count + 3'd1;
                    if (last_digit) begin
                        state <= STATE_SUBTRACT;
                    end
                end
                STATE_STORE: begin
                    if (!word_valid) begin
                        slot   <= slot + 2'd1;
                        second <= !second;
                        if (slot == 2'd3) begin
                            word_valid <= 1'b1;
                        end
                        state <= (!second || follows) ? STATE_LOAD : STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        if (state == STATE_TAKE || take_next) begin
            current   <= pair[26:0];
            pair_high <= pair[53:27];
        end
        if (fetch && !second) begin
            current <= pair_high;
        end

        if (state == STATE_LOAD) begin
            value   <= coarse_q;
            digits  <= middle_q;
            partial <= 54'd0;
            whole   <= current[26:20];
        end
        if (multiply) begin
            product_sum   <= sum_f;
            product_carry <= carry_f;
            digits        <= {8'd0, digits[47:8]};
        end
        if (multiply && digit_count != 3'd0) begin
            if (!last_digit) begin
                partial <= accumulated[61:8];
            end else if (state == STATE_MIDDLE) begin
                partial <= {5'd0, accumulated[61:13]};
            end else begin
                partial <= {13'd0, accumulated[61:21]};
            end
        end
        if (state == STATE_SUBTRACT) begin
            value   <= value - partial;
            digits  <= {8'd0, fine_q};
            partial <= 54'd0;
        end

        if (state == STATE_STORE && !word_valid) begin
            case (slot)
                2'd0: word_data[31:0]   <= result;
                2'd1: word_data[63:32]  <= result;
                2'd2: word_data[95:64]  <= result;
                default: word_data[127:96] <= result;
            endcase
        end
    end

endmodule
