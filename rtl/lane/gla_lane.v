// Lane partition: one head's tiles, state, dot-product array and state pass.
module gla_lane #(
    parameter DOT_WIDTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         op_valid,
    output wire         op_ready,
    input  wire [2:0]   op_kind,
    input  wire [7:0]   op_addr,
    input  wire [127:0] op_data,
    input  wire [7:0]   op_scale,

    input  wire         step_start,
    input  wire         step_first,
    input  wire         step_last,
    input  wire         step_half,
    output wire         step_kfree,
    output wire         step_done,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [255:0] res_data,
    output wire         res_last
);

    localparam KIND_SCORE  = 3'd0;
    localparam KIND_OUTPUT = 3'd1;
    localparam KIND_VALUE  = 3'd2;
    localparam KIND_UPDATE = 3'd3;
    localparam KIND_DECAY  = 3'd4;

    localparam OPERAND_QUERY   = 3'd0;
    localparam OPERAND_KEY     = 3'd1;
    localparam OPERAND_DIAGKEY = 3'd2;
    localparam OPERAND_VALUE   = 3'd3;
    localparam OPERAND_DECAY   = 3'd4;

    genvar bank;
    genvar entry;

    assign scan_out = 4'd0;

    // RESET
    wire reset_n_sync;
    reg  reset;

    reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n_sync)
    );

    always @(posedge clk) begin
        reset <= !reset_n_sync;
    end

    // SEQUENCER
    wire        starting;
    wire        half;
    wire        gather_read;
    wire [7:0]  gather_address;
    wire        gather_slot;
    wire [1:0]  gather_row;
    wire        issue_valid;
    wire [2:0]  issue_kind;
    wire [3:0]  issue_token;
    wire [2:0]  issue_block;
    wire [5:0]  issue_column;
    wire [5:0]  issue_dimension;
    wire        issue_first;
    wire        issue_last;
    wire        issue_final;
    wire        query_read_now;
    wire        key_read_now;
    wire        value_read_now;
    wire        pass_done;
    wire        beat_taken;
    wire        kfree_pulse;
    wire        done_pulse;

    lane_sequencer u_sequencer (
        .clk              (clk),
        .reset            (reset),
        .step_start       (step_start),
        .step_first       (step_first),
        .step_last        (step_last),
        .step_half        (step_half),
        .pass_done        (pass_done),
        .beat_taken       (beat_taken),
        .step_kfree       (kfree_pulse),
        .step_done        (done_pulse),
        .starting         (starting),
        .half             (half),
        .gather_read      (gather_read),
        .gather_address   (gather_address),
        .gather_slot      (gather_slot),
        .gather_row       (gather_row),
        .issue_valid      (issue_valid),
        .issue_kind       (issue_kind),
        .issue_token      (issue_token),
        .issue_block      (issue_block),
        .issue_column     (issue_column),
        .issue_dimension  (issue_dimension),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_final      (issue_final),
        .issue_query_read (query_read_now),
        .issue_key_read   (key_read_now),
        .issue_value_read (value_read_now)
    );

    // CYCLE TAGS
    // Stage n of the tag pipeline describes the array cycle issued n clocks earlier
    localparam LAST_STAGE = 16;

    reg  [LAST_STAGE:1] tag_valid;
    reg  [2:0]          tag_kind      [1:LAST_STAGE];
    reg  [5:0]          tag_column    [1:LAST_STAGE];
    reg  [5:0]          tag_dimension [1:LAST_STAGE];
    reg  [7:1]          tag_first;
    reg  [9:1]          tag_rotate;
    reg  [13:1]         tag_last;
    reg  [13:1]         tag_final;
    reg  [2:0]          tag_block [1:2];
    reg  [3:0]          tag_token [1:2];
    integer             stage;

    always @(posedge clk) begin
        if (reset) begin
            tag_valid <= {LAST_STAGE{1'b0}};
        end else begin
            tag_valid <= {tag_valid[LAST_STAGE-1:1], issue_valid};
        end
    end

    always @(posedge clk) begin
        tag_kind[1]      <= issue_kind;
        tag_column[1]    <= issue_column;
        tag_dimension[1] <= issue_dimension;
        tag_first        <= {tag_first[6:1], issue_first};
        tag_rotate       <= {tag_rotate[8:1], (issue_kind == KIND_OUTPUT) || (issue_kind == KIND_VALUE)};
        tag_last         <= {tag_last[12:1], issue_last};
        tag_final        <= {tag_final[12:1], issue_final};
        tag_block[1]     <= issue_block;
        tag_token[1]     <= issue_token;
        tag_block[2]     <= tag_block[1];
        tag_token[2]     <= tag_token[1];
        for (stage = 2; stage <= LAST_STAGE; stage = stage + 1) begin
            tag_kind[stage]      <= tag_kind[stage-1];
            tag_column[stage]    <= tag_column[stage-1];
            tag_dimension[stage] <= tag_dimension[stage-1];
        end
    end

    // TILE READ ADDRESSES
    wire [7:0] query_read_address = {half, issue_token, issue_block};
    wire [7:0] key_read_address   = (issue_kind == KIND_SCORE) ? {1'b1, issue_column[3:0], issue_block} : {1'b0, half, issue_dimension};
    wire [7:0] value_read_address = (issue_kind == KIND_DECAY) ? {3'b100, half, issue_dimension[5:2]} : {1'b0, half, issue_column};

    // OPERAND WORDS
    // A word is written while its tile has no read in the same cycle, and always in arrival order
    wire         head_valid;
    wire [2:0]   head_kind;
    wire [7:0]   head_address;
    wire [127:0] head_data;
    wire [7:0]   head_scale;
    wire         head_taken;
    wire         queue_ready;

    lane_operand_queue u_operand_queue (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .op_valid     (op_valid && reset_n_sync),
        .op_ready     (queue_ready),
        .op_kind      (op_kind),
        .op_addr      (op_addr),
        .op_data      (op_data),
        .op_scale     (op_scale),
        .head_valid   (head_valid),
        .head_kind    (head_kind),
        .head_address (head_address),
        .head_data    (head_data),
        .head_scale   (head_scale),
        .head_taken   (head_taken)
    );

    wire to_query = (head_kind == OPERAND_QUERY);
    wire to_key   = (head_kind == OPERAND_KEY) || (head_kind == OPERAND_DIAGKEY);
    wire to_value = (head_kind == OPERAND_VALUE) || (head_kind == OPERAND_DECAY);

    wire blocked = (to_query && query_read_now) || (to_key && key_read_now) || (to_value && value_read_now);

    assign head_taken = head_valid && !blocked;

    wire query_write = head_taken && to_query;
    wire key_write   = head_taken && to_key;
    wire value_write = head_taken && to_value;

    // TILES
    wire [127:0] query_sram;
    wire [127:0] key_sram;
    wire [127:0] value_sram;

    sram_256x128 u_query_tile (
        .clk        (clk),
        .enable     (query_read_now || query_write),
        .write      (query_write),
        .address    (query_write ? head_address : query_read_address),
        .write_data (head_data),
        .read_data  (query_sram)
    );

    sram_256x128 u_key_tile (
        .clk        (clk),
        .enable     (key_read_now || key_write),
        .write      (key_write),
        .address    (key_write ? head_address : key_read_address),
        .write_data (head_data),
        .read_data  (key_sram)
    );

    sram_256x128 u_value_tile (
        .clk        (clk),
        .enable     (value_read_now || value_write),
        .write      (value_write),
        .address    (value_write ? head_address : value_read_address),
        .write_data (head_data),
        .read_data  (value_sram)
    );

    // SCALE FILES
    wire [1023:0] key_scales;           // {half, k}
    wire [511:0]  value_scales;         // {half, v div 2}

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_key_scale
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (head_taken && (head_kind == OPERAND_KEY) && (head_address[6:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg  [7:0] scale;

            always @(posedge entry_clk) begin
                scale <= head_scale;
            end

            assign key_scales[entry*8 +: 8] = scale;
        end

        for (entry = 0; entry < 64; entry = entry + 1) begin : g_value_scale
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (head_taken && (head_kind == OPERAND_VALUE) && ({head_address[6], head_address[5:1]} == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg  [7:0] scale;

            always @(posedge entry_clk) begin
                scale <= head_scale;
            end

            assign value_scales[entry*8 +: 8] = scale;
        end
    endgenerate

    // TILE READ REGISTERS
    wire query_arrives = tag_valid[1] && (tag_kind[1] == KIND_SCORE) && (tag_column[1] == 6'd0);
    wire key_arrives   = tag_valid[1] && ((tag_kind[1] == KIND_SCORE) || ((tag_kind[1] == KIND_UPDATE) && (tag_column[1] == 6'd0)));
    wire value_arrives = tag_valid[1] && ((tag_kind[1] == KIND_VALUE) || (tag_kind[1] == KIND_UPDATE) || (tag_kind[1] == KIND_DECAY));
    wire decay_arrives = tag_valid[2] && (tag_kind[2] == KIND_DECAY);

    reg  [127:0] query_read;
    reg  [127:0] key_read;
    reg  [127:0] value_read;
    reg  [127:0] decay_word;
    reg  [7:0]   key_scale;
    reg  [7:0]   value_scale;
    wire         query_clk;
    wire         key_clk;
    wire         value_clk;
    wire         decay_clk;

    clock_gate u_query_gate (
        .clk         (clk),
        .enable      (query_arrives),
        .test_enable (scan_en),
        .gated_clk   (query_clk)
    );

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_arrives),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_arrives),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    clock_gate u_decay_gate (
        .clk         (clk),
        .enable      (decay_arrives),
        .test_enable (scan_en),
        .gated_clk   (decay_clk)
    );

    always @(posedge query_clk) begin
        query_read <= query_sram;
    end

    // The K~ word of a state update stays here for the 64 cycles of its dimension
    always @(posedge key_clk) begin
        key_read  <= key_sram;
        key_scale <= key_scales[{half, tag_dimension[1], 3'd0} +: 8];
    end

    always @(posedge value_clk) begin
        value_read  <= value_sram;
        value_scale <= value_scales[{half, tag_column[1][5:1], 3'd0} +: 8];
    end

    always @(posedge decay_clk) begin
        decay_word <= value_read;
    end

    // STATE BANKS
    wire [3:0]   pass_read_bank;
    wire [7:0]   pass_read_address;
    wire [3:0]   pass_write_bank;
    wire [7:0]   pass_write_address;
    wire [127:0] pass_write_data;
    wire [511:0] bank_sram;
    wire [511:0] bank_read;
    reg  [3:0]   bank_was_read;
    wire [3:0]   bank_enable;
    wire [31:0]  bank_address;

    // A starting step gathers zeros without reading the banks
    wire gather_bank = gather_read && !starting;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire bank_clk;

            assign bank_enable[bank] = gather_bank || pass_read_bank[bank] || pass_write_bank[bank];
            assign bank_address[bank*8 +: 8] = gather_bank ? gather_address : (pass_write_bank[bank] ? pass_write_address : pass_read_address);

            sram_256x128 u_state_bank (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (pass_write_bank[bank]),
                .address    (bank_address[bank*8 +: 8]),
                .write_data (pass_write_data),
                .read_data  (bank_sram[bank*128 +: 128])
            );

            clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_was_read[bank]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            reg  [127:0] word;

            always @(posedge bank_clk) begin
                word <= bank_sram[bank*128 +: 128];
            end

            assign bank_read[bank*128 +: 128] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            bank_was_read <= 4'd0;
        end else begin
            bank_was_read <= bank_enable & ~pass_write_bank;
        end
    end

    lane_row_check u_row_check (
        .clk          (clk),
        .reset        (reset),
        .bank_enable  (bank_enable),
        .bank_write   (pass_write_bank),
        .bank_address (bank_address),
        .pass_read    (pass_read_bank)
    );

    lane_operand_check u_operand_check (
        .clk        (clk),
        .reset      (reset),
        .op_valid   (op_valid),
        .op_ready   (op_ready),
        .op_kind    (op_kind),
        .op_addr    (op_addr),
        .step_start (step_start),
        .step_half  (step_half),
        .step_kfree (step_kfree),
        .step_done  (step_done)
    );

    // State gather lands in the buffer two cycles after its read
    reg        gather_load   [1:2];
    reg        gather_slot_d [1:2];
    reg  [1:0] gather_row_d  [1:2];

    always @(posedge clk) begin
        if (reset) begin
            gather_load[1] <= 1'b0;
            gather_load[2] <= 1'b0;
        end else begin
            gather_load[1] <= gather_read;
            gather_load[2] <= gather_load[1];
        end
    end

    always @(posedge clk) begin
        gather_slot_d[1] <= gather_slot;
        gather_row_d[1]  <= gather_row;
        gather_slot_d[2] <= gather_slot_d[1];
        gather_row_d[2]  <= gather_row_d[1];
    end

    // ARRAY
    wire [DOT_WIDTH-1:0]    x_sign;
    wire [DOT_WIDTH*10-1:0] x_exponent;
    wire [DOT_WIDTH*8-1:0]  x_significand;
    wire [DOT_WIDTH-1:0]    y_sign;
    wire [DOT_WIDTH*10-1:0] y_exponent;
    wire [DOT_WIDTH*8-1:0]  y_significand;
    wire [31:0]             rounded;

    wire score_done = tag_valid[13] && (tag_kind[13] == KIND_SCORE) && tag_last[13];

    lane_operands #(
        .DOT_WIDTH (DOT_WIDTH)
    ) u_operands (
        .clk           (clk),
        .scan_en       (scan_en),
        .select_kind   (tag_kind[1]),
        .select_block  (tag_block[1]),
        .select_column (tag_column[1][1:0]),
        .kind          (tag_kind[2]),
        .block         (tag_block[2]),
        .token         (tag_token[2]),
        .query_direct  (tag_valid[2] && (tag_column[2] == 6'd0)),
        .query_read    (query_read),
        .key_read      (key_read),
        .value_read    (value_read),
        .key_scale     (key_scale),
        .value_scale   (value_scale),
        .state_load    (gather_load[2]),
        .state_slot    (gather_slot_d[2]),
        .state_row     (gather_row_d[2]),
        .state_zero    (starting),
        .state_read    (bank_read),
        .score_load    (score_done),
        .score_index   (tag_column[13][3:0]),
        .score_value   (rounded[15:0]),
        .x_sign        (x_sign),
        .x_exponent    (x_exponent),
        .x_significand (x_significand),
        .y_sign        (y_sign),
        .y_exponent    (y_exponent),
        .y_significand (y_significand)
    );

    wire [44:0] partial_sum;
    wire [10:0] partial_maximum;
    wire [10:0] next_maximum;
    wire        next_nonzero;

    lane_dot_array #(
        .DOT_WIDTH (DOT_WIDTH)
    ) u_dot_array (
        .clk           (clk),
        .x_sign        (x_sign),
        .x_exponent    (x_exponent),
        .x_significand (x_significand),
        .y_sign        (y_sign),
        .y_exponent    (y_exponent),
        .y_significand (y_significand),
        .partial_sum   (partial_sum),
        .maximum       (partial_maximum),
        .next_maximum  (next_maximum),
        .next_nonzero  (next_nonzero)
    );

    // ACCUMULATION AND ROUNDING
    wire [47:0] acc;
    wire [10:0] acc_exponent;
    wire        acc_valid;

    lane_accumulator u_accumulator (
        .clk             (clk),
        .scan_en         (scan_en),
        .enable          (tag_valid[8] && (tag_kind[8] != KIND_DECAY)),
        .rotate          (tag_rotate[8]),
        .partial_sum     (partial_sum),
        .maximum         (partial_maximum),
        .next_first      (tag_first[7]),
        .next_maximum    (next_maximum),
        .next_nonzero    (next_nonzero),
        .result_rotated  (tag_rotate[9]),
        .result          (acc),
        .result_exponent (acc_exponent),
        .result_valid    (acc_valid)
    );

    lane_round u_round (
        .clk      (clk),
        .acc      (acc),
        .exponent (acc_exponent),
        .nonzero  (acc_valid),
        .fp32     (tag_kind[9] == KIND_UPDATE),
        .result   (rounded)
    );

    // STATE PASS
    // Rows are read four cycles before the update of their first column, and written back ten cycles after the read
    wire update_at_read  = tag_valid[9] && (tag_kind[9] == KIND_UPDATE);
    wire update_at_decay = tag_valid[10] && (tag_kind[10] == KIND_UPDATE) && (tag_column[10] == 6'd0);
    wire update_at_write = tag_valid[16] && (tag_kind[16] == KIND_UPDATE);

    lane_state_pass u_state_pass (
        .clk             (clk),
        .reset           (reset),
        .starting        (starting),
        .read_valid      (update_at_read),
        .read_dimension  (tag_dimension[9]),
        .read_column     (tag_column[9]),
        .read_bank       (pass_read_bank),
        .read_address    (pass_read_address),
        .decay_valid     (update_at_decay),
        .decay_index     (tag_dimension[10][1:0]),
        .decay_word      (decay_word),
        .enter_bank      (tag_dimension[10][1:0]),
        .enter_pair      (tag_column[10][0]),
        .bank_read       (bank_read),
        .update          (rounded),
        .next_element    (tag_column[12][1:0]),
        .write_valid     (update_at_write),
        .write_dimension (tag_dimension[16]),
        .write_column    (tag_column[16]),
        .write_bank      (pass_write_bank),
        .write_address   (pass_write_address),
        .write_data      (pass_write_data),
        .done            (pass_done)
    );

    // RESULTS
    wire result_valid;

    lane_result u_result (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .value_valid  (tag_valid[13] && (tag_kind[13] == KIND_VALUE)),
        .value_column (tag_column[13][3:0]),
        .value        (rounded[15:0]),
        .value_final  (tag_final[13]),
        .res_ready    (res_ready && reset_n_sync),
        .res_valid    (result_valid),
        .res_data     (res_data),
        .res_last     (res_last),
        .beat_taken   (beat_taken)
    );

    // PORTS
    // Handshake outputs close on the synchronizer output, before the registered reset reaches the logic behind them
    assign op_ready   = queue_ready && reset_n_sync;
    assign res_valid  = result_valid && reset_n_sync;
    assign step_kfree = kfree_pulse && reset_n_sync;
    assign step_done  = done_pulse && reset_n_sync;

endmodule
