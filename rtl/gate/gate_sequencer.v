// Steers the feed by position and orders the gate's work on its buffers and lane buses.
module gate_sequencer (
    input  wire        clk,
    input  wire        reset,

    // FEED
    input  wire        feed_full,
    output wire        feed_take,
    output wire [1:0]  head,
    output wire [5:0]  word,
    output wire [2:0]  part,             // pair of a G word or quarter of a Q word
    output wire        parity,           // buffer and tile half of the sub-chunk on the feed

    // LOG GATES AND DECAY
    output wire        log_valid,
    input  wire        log_busy,
    output wire        decay_start,
    input  wire        decay_taking,
    input  wire        decay_busy,

    // RAW KEYS AND VALUES
    output wire        key_write,
    output wire        value_request,
    input  wire        value_accept,

    // ISSUE
    input  wire        advance,
    input  wire        feed_reads_pending,
    input  wire        exponent_retire,
    output wire        issue_valid,
    output wire [15:0] issue_item,

    // CREDITS AND DELIVERY
    input  wire        half_free,
    input  wire        kfree,
    input  wire [3:0]  last_taken,
    output reg         sub_ready
);

    localparam ITEM_Q        = 3'd0;
    localparam ITEM_DIAGONAL = 3'd1;
    localparam ITEM_EXPONENT = 3'd2;
    localparam ITEM_QUANTIZE = 3'd3;
    localparam ITEM_EMIT     = 3'd4;

    localparam PHASE_START = 3'd0;
    localparam PHASE_G     = 3'd1;
    localparam PHASE_DRAIN = 3'd2;
    localparam PHASE_Q     = 3'd3;
    localparam PHASE_K     = 3'd4;
    localparam PHASE_V     = 3'd5;
    localparam PHASE_KT    = 3'd6;

    localparam STEP_EXPONENT = 2'd0;
    localparam STEP_WAIT     = 2'd1;
    localparam STEP_QUANTIZE = 2'd2;
    localparam STEP_EMIT     = 2'd3;

    reg [2:0] phase;
    reg [1:0] head_q;
    reg [5:0] word_q;
    reg [2:0] part_q;
    reg       parity_q;
    reg [3:0] group;
    reg [1:0] step;
    reg [3:0] count;
    reg [4:0] exponents_in_flight;
    reg [1:0] pending;                  // sub-chunks on the feed or not yet delivered
    reg [1:0] fed;                      // sub-chunks fed whose K'' has not started
    reg [1:0] half_credits;
    reg [1:0] key_credits;
    reg       final_decay;              // decay of head 3 still being delivered

    reg       diagonal_active;
    reg       diagonal_parity;
    reg [3:0] diagonal_token;
    reg [1:0] diagonal_slice;
    reg [1:0] diagonal_head;
    reg [1:0] diagonal_quarter;
    reg       pair_open;                // first quarter of a K'' word issued, second must follow
    reg [3:0] delivered;

    assign head = head_q;
    assign word = word_q;
    assign part = part_q;
    assign parity = parity_q;

    // FEED PHASES
    wire head_start = (phase == PHASE_START) && (head_q != 2'd0 || pending != 2'd2)
                   && !decay_taking && !decay_start && !feed_reads_pending;
    wire last_word = (word_q == 6'd63);

    assign log_valid = (phase == PHASE_G) && feed_full;
    wire g_done = log_valid && part_q == 3'd7 && last_word;

    wire drain_done = (phase == PHASE_DRAIN) && !log_busy && !decay_busy
                   && (head_q != 2'd0 || half_credits != 2'd0);
    assign decay_start = drain_done;

    wire q_issue = (phase == PHASE_Q) && feed_full && !pair_open;
    assign key_write = (phase == PHASE_K) && feed_full;
    assign value_request = (phase == PHASE_V) && feed_full;

    wire kt_issue = (phase == PHASE_KT) && !pair_open && step != STEP_WAIT;
    wire [3:0] kt_token = (step == STEP_EXPONENT) ? count - 4'd1 : count;
    wire kt_last = (step == STEP_EMIT) && (count == 4'd3);
    wire kt_done = advance && kt_issue && kt_last && group == 4'd15;

    wire feed_issue = q_issue || kt_issue;

    assign feed_take = (log_valid && part_q == 3'd7)
                    || (advance && q_issue && part_q[1:0] == 2'd3)
                    || key_write
                    || value_accept;

    // K'' ISSUE
    wire diagonal_start = !diagonal_active && fed != 2'd0 && key_credits != 2'd0 && !final_decay;
    wire diagonal_issue = diagonal_active && !feed_issue;
    wire diagonal_last = diagonal_token == 4'd15 && diagonal_slice == 2'd3 && diagonal_quarter == 2'd3;
    wire diagonal_end = advance && diagonal_issue && diagonal_last && diagonal_head == 2'd3;

    // ITEM {kind, lane, buffer, token, slice, quarter, half, flag}
    reg [15:0] item;

    always @* begin
        if (q_issue) begin
            item = {ITEM_Q, head_q, parity_q, word_q[5:2], word_q[1:0], part_q[1:0], parity_q, 1'b0};
        end else if (kt_issue && step == STEP_EXPONENT) begin
            item = {ITEM_EXPONENT, head_q, parity_q, kt_token, group[3:2], group[1:0], parity_q, count == 4'd0};
        end else if (kt_issue && step == STEP_QUANTIZE) begin
            item = {ITEM_QUANTIZE, head_q, parity_q, kt_token, group[3:2], group[1:0], parity_q, 1'b0};
        end else if (kt_issue) begin
            item = {ITEM_EMIT, head_q, parity_q, 2'd0, group[1:0], group[3:2], count[1:0], parity_q, 1'b0};
        end else begin
            item = {ITEM_DIAGONAL, diagonal_head, diagonal_parity, diagonal_token, diagonal_slice,
                    diagonal_quarter, diagonal_parity, diagonal_last};
        end
    end

    assign issue_valid = feed_issue || diagonal_issue;
    assign issue_item = item;

    // FEED STATE
    always @(posedge clk) begin
        if (reset) begin
            phase    <= PHASE_START;
            head_q   <= 2'd0;
            word_q   <= 6'd0;
            part_q   <= 3'd0;
            parity_q <= 1'b0;
            group    <= 4'd0;
            step     <= STEP_EXPONENT;
            count    <= 4'd0;
        end else begin
            case (phase)
                PHASE_START: begin
                    if (head_start) begin
                        phase  <= PHASE_G;
                        word_q <= 6'd0;
                        part_q <= 3'd0;
                    end
                end
                PHASE_G: begin
                    if (log_valid) begin
                        part_q <= part_q + 3'd1;
                        if (part_q == 3'd7) begin
                            word_q <= word_q + 6'd1;
                        end
                        if (g_done) begin
                            phase <= PHASE_DRAIN;
                        end
                    end
                end
                PHASE_DRAIN: begin
                    if (drain_done) begin
                        phase <= PHASE_Q;
                    end
                end
                PHASE_Q: begin
                    if (advance && q_issue) begin
                        part_q <= {1'b0, part_q[1:0] + 2'd1};
                        if (part_q[1:0] == 2'd3) begin
                            word_q <= word_q + 6'd1;
                            if (last_word) begin
                                phase <= PHASE_K;
                            end
                        end
                    end
                end
                PHASE_K: begin
                    if (key_write) begin
                        word_q <= word_q + 6'd1;
                        if (last_word) begin
                            phase <= PHASE_V;
                        end
                    end
                end
                PHASE_V: begin
                    if (value_accept) begin
                        word_q <= word_q + 6'd1;
                        if (last_word) begin
                            phase <= PHASE_KT;
                            group <= 4'd0;
                            step  <= STEP_EXPONENT;
                            count <= 4'd0;
                        end
                    end
                end
                PHASE_KT: begin
                    if (step == STEP_WAIT) begin
                        if (exponents_in_flight == 5'd0) begin
                            step <= STEP_QUANTIZE;
                        end
                    end else if (advance && kt_issue) begin
                        count <= count + 4'd1;
                        if (step == STEP_EXPONENT && count == 4'd15) begin
                            step <= STEP_WAIT;
                        end
                        if (step == STEP_QUANTIZE && count == 4'd15) begin
                            step <= STEP_EMIT;
                        end
                        if (kt_last) begin
                            step  <= STEP_EXPONENT;
                            count <= 4'd0;
                            group <= group + 4'd1;
                        end
                        if (kt_done) begin
                            phase  <= PHASE_START;
                            head_q <= head_q + 2'd1;
                            if (head_q == 2'd3) begin
                                parity_q <= !parity_q;
                            end
                        end
                    end
                end
                default: begin
                    phase <= PHASE_START;
                end
            endcase
        end
    end

    // EXPONENT PASSES IN FLIGHT
    wire exponent_issue = advance && kt_issue && step == STEP_EXPONENT;

    always @(posedge clk) begin
        if (reset) begin
            exponents_in_flight <= 5'd0;
        end else begin
            exponents_in_flight <= exponents_in_flight + {4'd0, exponent_issue} - {4'd0, exponent_retire};
        end
    end

    // K'' STATE
    always @(posedge clk) begin
        if (reset) begin
            diagonal_active  <= 1'b0;
            diagonal_parity  <= 1'b0;
            diagonal_token   <= 4'd0;
            diagonal_slice   <= 2'd0;
            diagonal_head    <= 2'd0;
            diagonal_quarter <= 2'd0;
            pair_open        <= 1'b0;
        end else begin
            if (diagonal_start) begin
                diagonal_active <= 1'b1;
            end
            if (advance && diagonal_issue) begin
                pair_open        <= !diagonal_quarter[0];
                diagonal_quarter <= diagonal_quarter + 2'd1;
                if (diagonal_quarter == 2'd3) begin
                    diagonal_head <= diagonal_head + 2'd1;
                    if (diagonal_head == 2'd3) begin
                        diagonal_slice <= diagonal_slice + 2'd1;
                        if (diagonal_slice == 2'd3) begin
                            diagonal_token <= diagonal_token + 4'd1;
                        end
                    end
                end
                if (diagonal_end) begin
                    diagonal_active <= 1'b0;
                    diagonal_parity <= !diagonal_parity;
                end
            end
        end
    end

    // CREDITS AND SUB-CHUNK ACCOUNTING
    wire sub_fed = kt_done && head_q == 2'd3;
    wire all_delivered = &(delivered | last_taken);
    wire half_taken = drain_done && head_q == 2'd0;

    always @(posedge clk) begin
        if (reset) begin
            pending      <= 2'd0;
            fed          <= 2'd0;
            half_credits <= 2'd2;
            key_credits  <= 2'd1;
            final_decay  <= 1'b0;
            delivered    <= 4'd0;
            sub_ready    <= 1'b0;
        end else begin
            pending      <= pending + {1'b0, head_start && head_q == 2'd0} - {1'b0, all_delivered};
            fed          <= fed + {1'b0, sub_fed} - {1'b0, diagonal_start};
            half_credits <= half_credits + {1'b0, half_free} - {1'b0, half_taken};
            key_credits  <= key_credits + {1'b0, kfree} - {1'b0, diagonal_start};
            delivered    <= all_delivered ? 4'd0 : (delivered | last_taken);
            sub_ready    <= all_delivered;
            if (decay_start && head_q == 2'd3) begin
                final_decay <= 1'b1;
            end else if (!decay_busy && !decay_start) begin
                final_decay <= 1'b0;
            end
        end
    end

endmodule
