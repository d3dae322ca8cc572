// Step sequencer: issues one array cycle a clock and reads the state five cycles ahead.
module lane_sequencer (
    input  wire       clk,
    input  wire       reset,

    input  wire       step_start,
    input  wire       step_first,
    input  wire       step_last,
    input  wire       step_half,
    input  wire       pass_done,        // last state row written back
    input  wire       beat_taken,
    output reg        step_kfree,
    output reg        step_done,

    output reg        starting,         // this step is a starting step
    output reg        half,

    // lookahead stage: state gather reads
    output reg        gather_read,
    output reg  [7:0] gather_address,
    output reg        gather_slot,
    output reg  [1:0] gather_row,

    // issue stage: one array cycle
    output wire       issue_valid,
    output wire [2:0] issue_kind,
    output wire [3:0] issue_token,
    output wire [2:0] issue_block,
    output wire [5:0] issue_column,     // s of a diagonal score
    output wire [5:0] issue_dimension,  // k of a state update
    output wire       issue_first,
    output wire       issue_last,
    output wire       issue_final,      // last output beat of a step with step_last
    output reg        issue_query_read, // the issued cycle reads the Q tile
    output reg        issue_key_read,
    output reg        issue_value_read
);

    localparam KIND_SCORE  = 3'd0;
    localparam KIND_OUTPUT = 3'd1;
    localparam KIND_VALUE  = 3'd2;
    localparam KIND_UPDATE = 3'd3;
    localparam KIND_DECAY  = 3'd4;

    localparam PHASE_IDLE     = 3'd0;
    localparam PHASE_DIAGONAL = 3'd1;
    localparam PHASE_OUTPUT   = 3'd2;
    localparam PHASE_UPDATE   = 3'd3;
    localparam PHASE_DRAIN    = 3'd4;

    // STEP STATE
    reg  [2:0] phase;
    reg        fresh;                   // no step since reset
    reg        last;
    reg  [3:0] token;
    reg  [3:0] key;
    reg  [2:0] cycle;                   // c of a diagonal score
    reg  [1:0] beat;
    reg  [1:0] group;
    reg  [4:0] position;                // cycle within a group of four columns
    reg  [5:0] dimension;
    reg  [5:0] column;
    reg        decay_due;
    reg  [1:0] beats_open;              // beats issued and not yet taken

    wire beat_begin  = (phase == PHASE_OUTPUT) && (group == 2'd0) && (position == 5'd0);
    wire beat_hold   = beat_begin && (beats_open == 2'd2);
    wire emit        = ((phase == PHASE_DIAGONAL) || (phase == PHASE_OUTPUT) || (phase == PHASE_UPDATE)) && !beat_hold;
    wire beat_issued = beat_begin && !beat_hold;

    always @(posedge clk) begin
        if (reset) begin
            phase      <= PHASE_IDLE;
            fresh      <= 1'b1;
            starting   <= 1'b0;
            half       <= 1'b0;
            last       <= 1'b0;
            token      <= 4'd0;
            key        <= 4'd0;
            cycle      <= 3'd0;
            beat       <= 2'd0;
            group      <= 2'd0;
            position   <= 5'd0;
            dimension  <= 6'd0;
            column     <= 6'd0;
            decay_due  <= 1'b0;
            step_kfree <= 1'b0;
            step_done  <= 1'b0;
        end else begin
            step_kfree <= 1'b0;
            step_done  <= 1'b0;

            case (phase)
                // Counters clear while idle, so that step_start, which arrives late from the top, reaches few flops
                PHASE_IDLE: begin
                    token <= 4'd0;
                    key   <= 4'd0;
                    cycle <= 3'd0;
                    if (step_start) begin
                        phase    <= PHASE_DIAGONAL;
                        fresh    <= 1'b0;
                        starting <= step_first || fresh;
                        half     <= step_half;
                        last     <= step_last;
                    end
                end

                PHASE_DIAGONAL: begin
                    cycle <= cycle + 3'd1;
                    if (cycle == 3'd7) begin
                        key <= key + 4'd1;
                        if (key == token) begin
                            phase    <= PHASE_OUTPUT;
                            beat     <= 2'd0;
                            group    <= 2'd0;
                            position <= 5'd0;
                        end
                    end
                end

                PHASE_OUTPUT: begin
                    if (!beat_hold) begin
                        position <= (position == 5'd19) ? 5'd0 : position + 5'd1;
                        if (position == 5'd19) begin
                            group <= group + 2'd1;
                            if (group == 2'd3) begin
                                beat <= beat + 2'd1;
                                if (beat == 2'd3) begin
                                    key   <= 4'd0;
                                    cycle <= 3'd0;
                                    if (token == 4'd15) begin
                                        phase      <= PHASE_UPDATE;
                                        dimension  <= 6'd0;
                                        column     <= 6'd0;
                                        decay_due  <= 1'b1;
                                        step_kfree <= 1'b1;
                                    end else begin
                                        phase <= PHASE_DIAGONAL;
                                        token <= token + 4'd1;
                                    end
                                end
                            end
                        end
                    end
                end

                PHASE_UPDATE: begin
                    if (decay_due) begin
                        decay_due <= 1'b0;
                    end else begin
                        column <= column + 6'd1;
                        if (column == 6'd63) begin
                            dimension <= dimension + 6'd1;
                            decay_due <= (dimension[1:0] == 2'd3);
                            if (dimension == 6'd63) begin
                                phase <= PHASE_DRAIN;
                            end
                        end
                    end
                end

                PHASE_DRAIN: begin
                    if (pass_done) begin
                        phase     <= PHASE_IDLE;
                        step_done <= 1'b1;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            beats_open <= 2'd0;
        end else begin
            beats_open <= beats_open + {1'b0, beat_issued} - {1'b0, beat_taken};
        end
    end

    // LOOKAHEAD STAGE
    wire [1:0] output_block  = position[3:2];
    wire [1:0] output_column = position[1:0];
    wire       output_state  = (phase == PHASE_OUTPUT) && !position[4];

    reg        look_valid;
    reg  [2:0] look_kind;
    reg  [3:0] look_token;
    reg  [2:0] look_block;
    reg  [5:0] look_column;
    reg  [5:0] look_dimension;
    reg        look_first;
    reg        look_last;
    reg        look_final;

    always @(posedge clk) begin
        if (reset) begin
            look_valid  <= 1'b0;
            gather_read <= 1'b0;
        end else begin
            look_valid  <= emit;
            gather_read <= emit && output_state;
        end
    end

    always @(posedge clk) begin
        gather_address <= {output_block, output_column, beat, group};
        gather_slot    <= output_block[0];
        gather_row     <= output_column;
        look_token     <= token;
        look_dimension <= dimension;
        look_final     <= last && (token == 4'd15) && (beat == 2'd3) && (group == 2'd3);
        case (phase)
            PHASE_DIAGONAL: begin
                look_kind   <= KIND_SCORE;
                look_block  <= cycle;
                look_column <= {2'd0, key};
                look_first  <= (cycle == 3'd0);
                look_last   <= (cycle == 3'd7);
            end
            PHASE_OUTPUT: begin
                look_kind   <= position[4] ? KIND_VALUE : KIND_OUTPUT;
                look_block  <= {1'b0, output_block};
                look_column <= {beat, group, output_column};
                look_first  <= (position[4:2] == 3'd0);
                look_last   <= position[4];
            end
            default: begin
                look_kind   <= decay_due ? KIND_DECAY : KIND_UPDATE;
                look_block  <= 3'd0;
                look_column <= column;
                look_first  <= 1'b1;
                look_last   <= 1'b1;
            end
        endcase
    end

    // ISSUE STAGE
    // The array issues a cycle five clocks after its lookahead, which gives the state gather of each block time to land
    localparam DELAY = 5;
    localparam FIELDS = 3 + 4 + 3 + 6 + 6 + 3;

    wire [FIELDS-1:0] look_fields = {look_kind, look_token, look_block, look_column, look_dimension, look_first, look_last, look_final};
    reg  [FIELDS-1:0] delayed [1:DELAY];
    reg  [DELAY:1]    delayed_valid;
    integer           stage;

    always @(posedge clk) begin
        if (reset) begin
            delayed_valid <= {DELAY{1'b0}};
        end else begin
            delayed_valid <= {delayed_valid[DELAY-1:1], look_valid};
        end
    end

    always @(posedge clk) begin
        delayed[1] <= look_fields;
        for (stage = 2; stage <= DELAY; stage = stage + 1) begin
            delayed[stage] <= delayed[stage-1];
        end
    end

    assign issue_valid = delayed_valid[DELAY];
    assign {issue_kind, issue_token, issue_block, issue_column, issue_dimension, issue_first, issue_last, issue_final} = delayed[DELAY];

    // TILE READS
    // Decoded a stage early, so that operand writes are arbitrated against flops
    wire [2:0] ahead_kind;
    wire [3:0] ahead_token;
    wire [2:0] ahead_block;
    wire [5:0] ahead_column;
    wire [5:0] ahead_dimension;
    wire       ahead_first;
    wire       ahead_last;
    wire       ahead_final;

    assign {ahead_kind, ahead_token, ahead_block, ahead_column, ahead_dimension, ahead_first, ahead_last, ahead_final} = delayed[DELAY-1];

    always @(posedge clk) begin
        if (reset) begin
            issue_query_read <= 1'b0;
            issue_key_read   <= 1'b0;
            issue_value_read <= 1'b0;
        end else begin
            issue_query_read <= delayed_valid[DELAY-1] && (ahead_kind == KIND_SCORE) && (ahead_column == 6'd0);
            issue_key_read   <= delayed_valid[DELAY-1] && ((ahead_kind == KIND_SCORE) || ((ahead_kind == KIND_UPDATE) && (ahead_column == 6'd0)));
            issue_value_read <= delayed_valid[DELAY-1] && ((ahead_kind == KIND_VALUE) || (ahead_kind == KIND_UPDATE) || (ahead_kind == KIND_DECAY));
        end
    end

endmodule
