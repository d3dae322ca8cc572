// Operand registers of the array and the selection of each cycle's operand pairs.
module lane_operands #(
    parameter DOT_WIDTH = 16
) (
    input  wire                    clk,
    input  wire                    scan_en,

    // selection stage, one cycle ahead
    input  wire [2:0]              select_kind,
    input  wire [2:0]              select_block,
    input  wire [1:0]              select_column,

    // operand stage
    input  wire [2:0]              kind,
    input  wire [2:0]              block,           // c of the accumulation table
    input  wire [3:0]              token,
    input  wire                    query_direct,    // first score of a token: the Q~ word arrives now
    input  wire [127:0]            query_read,
    input  wire [127:0]            key_read,
    input  wire [127:0]            value_read,
    input  wire [7:0]              key_scale,
    input  wire [7:0]              value_scale,

    // state gather
    input  wire                    state_load,
    input  wire                    state_slot,
    input  wire [1:0]              state_row,
    input  wire                    state_zero,      // starting step
    input  wire [511:0]            state_read,

    // diagonal scores
    input  wire                    score_load,
    input  wire [3:0]              score_index,
    input  wire [15:0]             score_value,

    output reg  [DOT_WIDTH-1:0]    x_sign,
    output reg  [DOT_WIDTH*10-1:0] x_exponent,
    output reg  [DOT_WIDTH*8-1:0]  x_significand,
    output reg  [DOT_WIDTH-1:0]    y_sign,
    output reg  [DOT_WIDTH*10-1:0] y_exponent,
    output reg  [DOT_WIDTH*8-1:0]  y_significand
);

    localparam KIND_SCORE  = 3'd0;
    localparam KIND_OUTPUT = 3'd1;
    localparam KIND_VALUE  = 3'd2;
    localparam KIND_UPDATE = 3'd3;

    genvar word;
    genvar lane;
    genvar slot;
    genvar row;
    genvar element;

    // Q~ ROW OF THE TOKEN
    wire [127:0] query_row [0:7];

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_query_row
            wire word_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((kind == KIND_SCORE) && query_direct && (block == word)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            reg  [127:0] stored;

            always @(posedge word_clk) begin
                stored <= query_read;
            end

            assign query_row[word] = stored;
        end
    endgenerate

    // A ROW OF THE TOKEN
    wire [15:0] score_row [0:15];

    generate
        for (element = 0; element < 16; element = element + 1) begin : g_score_row
            wire element_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (score_load && (score_index == element)),
                .test_enable (scan_en),
                .gated_clk   (element_clk)
            );

            reg  [15:0] stored;

            always @(posedge element_clk) begin
                stored <= score_value;
            end

            assign score_row[element] = stored;
        end
    endgenerate

    // STATE BUFFER
    // Slot, row r, bank b and column i hold Sb[16c + 4r + b, 4g + i] in bits 16(4b + i) upwards
    wire [255:0] state_buffer [0:7];
    wire [255:0] state_converted;

    generate
        for (element = 0; element < 16; element = element + 1) begin : g_state_convert
            lane_bf16_from_fp32 u_convert (
                .value  (state_read[element*32 +: 32]),
                .result (state_converted[element*16 +: 16])
            );
        end

        for (slot = 0; slot < 2; slot = slot + 1) begin : g_state_slot
            for (row = 0; row < 4; row = row + 1) begin : g_state_row
                wire row_clk;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (state_load && (state_slot == slot) && (state_row == row)),
                    .test_enable (scan_en),
                    .gated_clk   (row_clk)
                );

                reg  [255:0] stored;

                always @(posedge row_clk) begin
                    stored <= state_zero ? 256'd0 : state_converted;
                end

                assign state_buffer[slot*4+row] = stored;
            end
        end
    endgenerate

    // SELECTION
    // Q~ and state operands are picked from their registers a cycle early, away from the wide fan-out of the decode
    wire [255:0] state_selected;
    reg  [255:0] query_operand;
    reg  [255:0] state_operand;
    wire         query_select_clk;
    wire         state_select_clk;

    clock_gate u_query_select_gate (
        .clk         (clk),
        .enable      ((select_kind == KIND_SCORE) || (select_kind == KIND_OUTPUT)),
        .test_enable (scan_en),
        .gated_clk   (query_select_clk)
    );

    clock_gate u_state_select_gate (
        .clk         (clk),
        .enable      (select_kind == KIND_OUTPUT),
        .test_enable (scan_en),
        .gated_clk   (state_select_clk)
    );

    always @(posedge query_select_clk) begin
        query_operand[255:128] <= query_row[{select_block[1:0], 1'b1}];
        query_operand[127:0]   <= (select_kind == KIND_SCORE) ? query_row[select_block] : query_row[{select_block[1:0], 1'b0}];
    end

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_select
            localparam [31:0] LANE = lane;

            assign state_selected[lane*16 +: 16] = state_buffer[{select_block[0], LANE[3:2]}][{LANE[1:0], select_column, 4'd0} +: 16];
        end
    endgenerate

    always @(posedge state_select_clk) begin
        state_operand <= state_selected;
    end

    // DECODE
    wire [127:0] query_score = query_direct ? query_read : query_operand[127:0];

    generate
        for (lane = 0; lane < DOT_WIDTH; lane = lane + 1) begin : g_lane
            wire [15:0] query_output = query_operand[lane*16 +: 16];
            wire [15:0] state_value  = state_operand[lane*16 +: 16];
            wire [15:0] score_value_lane = (lane > token) ? 16'd0 : score_row[lane];

            reg  [15:0] x_bf16;
            reg  [15:0] y_bf16;

            always @(*) begin
                case (kind)
                    KIND_SCORE: begin
                        x_bf16 = (lane < 8) ? query_score[(lane%8)*16 +: 16] : 16'd0;
                        y_bf16 = (lane < 8) ? key_read[(lane%8)*16 +: 16] : 16'd0;
                    end
                    KIND_OUTPUT: begin
                        x_bf16 = query_output;
                        y_bf16 = state_value;
                    end
                    default: begin
                        x_bf16 = score_value_lane;
                        y_bf16 = 16'd0;
                    end
                endcase
            end

            wire [7:0]  x_byte      = key_read[lane*8 +: 8];
            wire [7:0]  y_byte      = value_read[lane*8 +: 8];
            wire        x_from_byte = (kind == KIND_UPDATE);
            wire        y_from_byte = (kind == KIND_UPDATE) || (kind == KIND_VALUE);

            wire [3:0]  x_byte_field = (x_byte[6:3] == 4'd0) ? 4'd1 : x_byte[6:3];
            wire [3:0]  y_byte_field = (y_byte[6:3] == 4'd0) ? 4'd1 : y_byte[6:3];

            always @(posedge clk) begin
                if (x_from_byte) begin
                    x_sign[lane]                <= x_byte[7];
                    x_exponent[lane*10 +: 10]   <= {6'd0, x_byte_field} + {2'd0, key_scale} - 10'd134;
                    x_significand[lane*8 +: 8]  <= {x_byte[6:3] != 4'd0, x_byte[2:0], 4'd0};
                end else begin
                    x_sign[lane]                <= x_bf16[15];
                    x_exponent[lane*10 +: 10]   <= {2'd0, x_bf16[14:7]} - 10'd127;
                    x_significand[lane*8 +: 8]  <= (x_bf16[14:7] == 8'd0) ? 8'd0 : {1'b1, x_bf16[6:0]};
                end

                if (y_from_byte) begin
                    y_sign[lane]                <= y_byte[7];
                    y_exponent[lane*10 +: 10]   <= {6'd0, y_byte_field} + {2'd0, value_scale} - 10'd134;
                    y_significand[lane*8 +: 8]  <= {y_byte[6:3] != 4'd0, y_byte[2:0], 4'd0};
                end else begin
                    y_sign[lane]                <= y_bf16[15];
                    y_exponent[lane*10 +: 10]   <= {2'd0, y_bf16[14:7]} - 10'd127;
                    y_significand[lane*8 +: 8]  <= (y_bf16[14:7] == 8'd0) ? 8'd0 : {1'b1, y_bf16[6:0]};
                end
            end
        end
    endgenerate

endmodule
