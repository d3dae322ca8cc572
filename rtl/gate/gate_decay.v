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

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_TAKE   = 3'd1;
    localparam STATE_LOAD   = 3'd2;
    localparam STATE_MIDDLE = 3'd3;
    localparam STATE_FINE   = 3'd4;
    localparam STATE_STORE  = 3'd5;

    reg [2:0]  state;
    reg [5:0]  pairs_left;
    reg        second;
    reg [3:0]  word_index;
    reg [1:0]  slot;
    reg        half;
    reg [2:0]  digit_count;
    reg [26:0] pair_high;
    reg [26:0] current;
    reg [53:0] value;
    reg [53:0] partial;

    // FACTOR TABLES
    wire [53:0] coarse;
    wire [47:0] middle;
    wire [39:0] fine;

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

    // DIGIT-SERIAL PRODUCT
    // Each cycle adds value times one byte of the complement and drops the byte below, so the
    // partial product ends as floor(value * complement / 2^(8 * digits)).
    wire [7:0]  digit = (state == STATE_MIDDLE) ? middle[digit_count * 8 +: 8] : fine[digit_count * 8 +: 8];
    wire [61:0] accumulated = value * digit + {8'd0, partial};
    wire        last_digit = (state == STATE_MIDDLE) ? (digit_count == 3'd5) : (digit_count == 3'd4);

    // ROUNDING TO FP32
    wire        exactly_one = value[53];
    wire [23:0] rounded = value[52:29] + {23'd0, value[28]};
    wire [7:0]  whole = {1'b0, current[26:20]};
    wire [31:0] result = exactly_one ? {1'b0, 8'd127 - whole, 23'd0}
                                     : {1'b0, 8'd126 - whole, rounded[22:0]};

    assign take = (state == STATE_TAKE);
    assign taking = (pairs_left != 6'd0);
    assign busy = (state != STATE_IDLE) || word_valid;
    assign word_address = {3'b100, half, word_index};

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            pairs_left  <= 6'd0;
            second      <= 1'b0;
            word_index  <= 4'd0;
            slot        <= 2'd0;
            half        <= 1'b0;
            digit_count <= 3'd0;
            word_valid  <= 1'b0;
            word_lane   <= 2'd0;
        end else begin
            if (word_valid && word_accept) begin
                word_valid <= 1'b0;
                word_index <= word_index + 4'd1;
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
                    state      <= STATE_LOAD;
                    pairs_left <= pairs_left - 6'd1;
                    second     <= 1'b0;
                end
                STATE_LOAD: begin
                    state       <= STATE_MIDDLE;
                    digit_count <= 3'd0;
                end
                STATE_MIDDLE: begin
                    digit_count <= last_digit ? 3'd0 : digit_count + 3'd1;
                    if (last_digit) begin
                        state <= STATE_FINE;
                    end
                end
                STATE_FINE: begin
                    digit_count <= digit_count + 3'd1;
                    if (last_digit) begin
                        state <= STATE_STORE;
                    end
                end
                STATE_STORE: begin
                    if (!word_valid) begin
                        slot <= slot + 2'd1;
                        if (slot == 2'd3) begin
                            word_valid <= 1'b1;
                        end
                        if (!second) begin
                            state  <= STATE_LOAD;
                            second <= 1'b1;
                        end else if (pairs_left != 6'd0) begin
                            state <= STATE_TAKE;
                        end else begin
                            state <= STATE_IDLE;
                        end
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
        if (state == STATE_TAKE) begin
            current   <= pair[26:0];
            pair_high <= pair[53:27];
        end
        if (state == STATE_STORE && !word_valid && !second) begin
            current <= pair_high;
        end

        if (state == STATE_LOAD) begin
            value   <= coarse;
            partial <= 54'd0;
        end
        if (state == STATE_MIDDLE || state == STATE_FINE) begin
            partial <= accumulated[61:8];
        end
        if (state == STATE_MIDDLE && last_digit) begin
            value   <= value - {5'd0, accumulated[61:13]};
            partial <= 54'd0;
        end
        if (state == STATE_FINE && last_digit) begin
            value <= value - {13'd0, accumulated[61:21]};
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
