// Gate unit partition: log gates, prefix sums, rescaled operands and decay vectors for four lanes.
module gla_gate (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         feed_valid,
    output wire         feed_ready,
    input  wire [127:0] feed_data,
    input  wire [7:0]   feed_scale,

    output wire         lane0_op_valid,
    input  wire         lane0_op_ready,
    output wire [2:0]   lane0_op_kind,
    output wire [7:0]   lane0_op_addr,
    output wire [127:0] lane0_op_data,
    output wire [7:0]   lane0_op_scale,

    output wire         lane1_op_valid,
    input  wire         lane1_op_ready,
    output wire [2:0]   lane1_op_kind,
    output wire [7:0]   lane1_op_addr,
    output wire [127:0] lane1_op_data,
    output wire [7:0]   lane1_op_scale,

    output wire         lane2_op_valid,
    input  wire         lane2_op_ready,
    output wire [2:0]   lane2_op_kind,
    output wire [7:0]   lane2_op_addr,
    output wire [127:0] lane2_op_data,
    output wire [7:0]   lane2_op_scale,

    output wire         lane3_op_valid,
    input  wire         lane3_op_ready,
    output wire [2:0]   lane3_op_kind,
    output wire [7:0]   lane3_op_addr,
    output wire [127:0] lane3_op_data,
    output wire [7:0]   lane3_op_scale,

    input  wire         half_free,
    input  wire         kfree,
    output wire         sub_ready
);

    localparam ITEM_Q        = 3'd0;
    localparam ITEM_DIAGONAL = 3'd1;
    localparam ITEM_EXPONENT = 3'd2;
    localparam ITEM_QUANTIZE = 3'd3;
    localparam ITEM_EMIT     = 3'd4;

    localparam KIND_Q        = 3'd0;
    localparam KIND_K        = 3'd1;
    localparam KIND_DIAGONAL = 3'd2;
    localparam KIND_V        = 3'd3;
    localparam KIND_DECAY    = 3'd4;

    assign scan_out = 4'd0;

    // RESET
    // The synchronizer output closes the ports at once, and two registered stages carry the reset
    // to the logic.
    wire run;
    reg  reset_stage;
    reg  reset;

    reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (run)
    );

    always @(posedge clk) begin
        reset_stage <= !run;
        reset       <= reset_stage;
    end

    // FEED BUFFER
    reg         head_full;
    reg         spare_full;
    reg [127:0] head_word;
    reg [7:0]   head_scale;
    reg [127:0] spare_word;
    reg [7:0]   spare_scale;
    wire        feed_take;
    wire        feed_load = feed_valid && feed_ready;
    wire        head_load = feed_take ? (spare_full || feed_load) : (feed_load && !head_full);
    wire        spare_load = feed_load && head_full && (spare_full || !feed_take);
    wire        head_clk;
    wire        spare_clk;

    assign feed_ready = !spare_full && run && !reset;

    always @(posedge clk) begin
        if (reset) begin
            head_full  <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            head_full  <= head_load || (head_full && !feed_take);
            spare_full <= spare_load || (spare_full && !feed_take);
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge head_clk) begin
        head_word  <= spare_full ? spare_word : feed_data;
        head_scale <= spare_full ? spare_scale : feed_scale;
    end

    always @(posedge spare_clk) begin
        spare_word  <= feed_data;
        spare_scale <= feed_scale;
    end

    // SEQUENCER
    wire [1:0]  head;
    wire [5:0]  word;
    wire [2:0]  part;
    wire        parity;
    wire        log_valid;
    wire        log_busy;
    wire        decay_start;
    wire        decay_take;
    wire        decay_taking;
    wire        decay_busy;
    wire        key_write;
    wire        value_request;
    wire        value_accept;
    wire        advance;
    wire        feed_reads_pending;
    wire        exponent_retire;
    wire        issue_valid;
    wire [15:0] issue_item;
    wire [3:0]  last_taken;
    wire        sub_ready_pulse;

    gate_sequencer u_sequencer (
        .clk                (clk),
        .reset              (reset),
        .feed_full          (head_full),
        .feed_take          (feed_take),
        .head               (head),
        .word               (word),
        .part               (part),
        .parity             (parity),
        .log_valid          (log_valid),
        .log_busy           (log_busy),
        .decay_start        (decay_start),
        .decay_taking       (decay_taking),
        .decay_busy         (decay_busy),
        .key_write          (key_write),
        .value_request      (value_request),
        .value_accept       (value_accept),
        .advance            (advance),
        .feed_reads_pending (feed_reads_pending),
        .exponent_retire    (exponent_retire),
        .issue_valid        (issue_valid),
        .issue_item         (issue_item),
        .half_free          (half_free),
        .kfree              (kfree),
        .last_taken         (last_taken),
        .sub_ready          (sub_ready_pulse)
    );

    assign sub_ready = sub_ready_pulse && run;

    // LOG GATES
    wire [53:0]  ring_pair;
    wire         log_write;
    wire         log_select;
    wire [7:0]   log_address;
    wire [127:0] log_data;

    gate_log u_log (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (log_valid),
        .logits        (head_word[16 * part +: 16]),
        .scale         (head_scale),
        .token         (word[5:2]),
        .slice         (word[1:0]),
        .pair_index    (part),
        .head          (head),
        .busy          (log_busy),
        .ring_take     (decay_take),
        .ring_pair     (ring_pair),
        .write_valid   (log_write),
        .write_select  (log_select),
        .write_address (log_address),
        .write_data    (log_data)
    );

    // DECAY
    wire         decay_valid;
    wire [127:0] decay_data;
    wire [7:0]   decay_address;
    wire [1:0]   decay_lane;
    wire         decay_accept;

    gate_decay u_decay (
        .clk          (clk),
        .reset        (reset),
        .start        (decay_start),
        .start_head   (head),
        .start_half   (parity),
        .pair         (ring_pair),
        .take         (decay_take),
        .taking       (decay_taking),
        .busy         (decay_busy),
        .word_valid   (decay_valid),
        .word_data    (decay_data),
        .word_address (decay_address),
        .word_lane    (decay_lane),
        .word_accept  (decay_accept)
    );

    // RAW-KEY SCALES
    // One register per buffer, head and beat parity holds the scales of 16 tokens, token t in byte
    // t once written. A write shifts the beat's scale in at the top, and a read that ends a token
    // rotates the register by one byte the same way, so every read takes a fixed position. Exponent
    // items read tokens 15, 0 .. 14 from byte 15, quantize items tokens 0 .. 15 from byte 0, and
    // K'' items read byte 0 and rotate after the last quarter of the token's second slice. Each
    // pattern ends with the register back in its written order.
    wire [7:0]  scale_first [0:15];
    wire [7:0]  scale_last [0:15];
    wire [3:0]  scale_bank_1;
    wire        scale_turn_1;

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_key_scales
            wire        scale_write = key_write && !word[0] && {parity, head, word[1]} == bank;
            wire        scale_rotate = scale_turn_1 && scale_bank_1 == bank;
            wire        scale_clk;
            reg [127:0] scales;

            clock_gate u_scale_gate (
                .clk         (clk),
                .enable      (scale_write || scale_rotate),
                .test_enable (scan_en),
                .gated_clk   (scale_clk)
            );

            always @(posedge scale_clk) begin
                scales <= {scale_write ? head_scale : scales[7:0], scales[127:8]};
            end

            assign scale_first[bank] = scales[7:0];
            assign scale_last[bank] = scales[127:120];
        end
    endgenerate

    // PIPELINE CLOCK
    wire pipe_clk;
    wire stall;

    assign advance = !stall;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance || reset),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // ISSUE STAGE
    reg        valid_0;
    reg [15:0] item_0;
    reg [31:0] query_0;
    reg [7:0]  query_scale_0;

    wire [2:0] kind_0 = item_0[15:13];
    wire       buffer_0 = item_0[10];
    wire       reads_keys_0 = valid_0 && kind_0 != ITEM_Q && kind_0 != ITEM_EMIT;
    wire       reads_logs_0 = valid_0 && kind_0 != ITEM_EMIT;
    wire [7:0] read_address_0 = {item_0[12:11], item_0[9:6], item_0[5:4]};
    wire       read_select_0 = item_0[3];

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_0 <= 1'b0;
        end else begin
            valid_0 <= issue_valid;
        end
        item_0        <= issue_item;
        query_0       <= head_word[32 * issue_item[3:2] +: 32];
        query_scale_0 <= head_scale;
    end

    // SRAMS
    wire [127:0] key_read [0:1];
    wire [127:0] log_read [0:3];     // index {buffer, select}

    genvar buffer;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffers
            wire key_write_here = key_write && parity == buffer;
            wire key_read_here = advance && reads_keys_0 && buffer_0 == buffer;

            sram_256x128 u_keys (
                .clk        (clk),
                .enable     (key_write_here || key_read_here),
                .write      (key_write_here),
                .address    (key_write_here ? {head, word} : read_address_0),
                .write_data (head_word),
                .read_data  (key_read[buffer])
            );

            genvar select;
            for (select = 0; select < 2; select = select + 1) begin : g_logs
                wire log_write_here = log_write && parity == buffer && log_select == select;
                wire log_read_here = advance && reads_logs_0 && buffer_0 == buffer && read_select_0 == select;

                sram_256x128 u_logs (
                    .clk        (clk),
                    .enable     (log_write_here || log_read_here),
                    .write      (log_write_here),
                    .address    (log_write_here ? log_address : read_address_0),
                    .write_data (log_data),
                    .read_data  (log_read[2 * buffer + select])
                );
            end
        end
    endgenerate

    // MEMORY STAGE
    reg        valid_1;
    reg [15:0] item_1;
    reg [31:0] query_1;
    reg [7:0]  query_scale_1;

    wire [2:0] kind_1 = item_1[15:13];
    wire       reads_keys_1 = valid_1 && kind_1 != ITEM_Q && kind_1 != ITEM_EMIT;
    wire       reads_logs_1 = valid_1 && kind_1 != ITEM_EMIT;

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
        item_1        <= item_0;
        query_1       <= query_0;
        query_scale_1 <= query_scale_0;
    end

    assign feed_reads_pending = (valid_0 && kind_0 != ITEM_DIAGONAL && kind_0 != ITEM_EMIT)
                             || (valid_1 && kind_1 != ITEM_DIAGONAL && kind_1 != ITEM_EMIT);

    assign scale_bank_1 = {item_1[10], item_1[12:11], item_1[5]};
    assign scale_turn_1 = advance && valid_1 && (kind_1 == ITEM_EXPONENT || kind_1 == ITEM_QUANTIZE
                                              || (kind_1 == ITEM_DIAGONAL && item_1[4] && item_1[3:2] == 2'd3));

    // CAPTURE STAGE
    reg         valid_2;
    reg [15:0]  item_2;
    reg [31:0]  query_2;
    reg [7:0]   query_scale_2;
    reg [7:0]   key_scale_2;
    wire [255:0] key_capture;
    wire [511:0] log_capture;

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
        item_2        <= item_1;
        query_2       <= query_1;
        query_scale_2 <= query_scale_1;
        key_scale_2   <= (kind_1 == ITEM_EXPONENT) ? scale_last[scale_bank_1] : scale_first[scale_bank_1];
    end

    genvar capture;
    generate
        for (capture = 0; capture < 2; capture = capture + 1) begin : g_key_capture
            wire        capture_clk;
            reg [127:0] captured;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (advance && reads_keys_1 && item_1[10] == capture),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= key_read[capture];
            end

            assign key_capture[128 * capture +: 128] = captured;
        end

        for (capture = 0; capture < 4; capture = capture + 1) begin : g_log_capture
            wire        capture_clk;
            reg [127:0] captured;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (advance && reads_logs_1 && {item_1[10], item_1[3]} == capture),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= log_read[capture];
            end

            assign log_capture[128 * capture +: 128] = captured;
        end
    endgenerate

    // ELEMENT SELECTION
    wire [2:0]   kind_2 = item_2[15:13];
    wire         buffer_2 = item_2[10];
    wire [1:0]   quarter_2 = item_2[3:2];
    wire [127:0] key_word_2 = key_capture[128 * buffer_2 +: 128];
    wire [127:0] log_word_2 = log_capture[128 * {buffer_2, quarter_2[1]} +: 128];
    wire [1:0]   mode_2 = (kind_2 == ITEM_Q)        ? 2'd0 :
                          (kind_2 == ITEM_DIAGONAL) ? 2'd1 :
                          (kind_2 == ITEM_QUANTIZE) ? 2'd2 : 2'd3;

    reg [7:0]  element_3 [0:3];
    reg [15:0] sum_3 [0:3];
    reg [7:0]  scale_3;
    reg [1:0]  mode_3;
    reg        valid_3;
    reg [15:0] item_3;

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_select
            always @(posedge pipe_clk) begin
                element_3[unit] <= (kind_2 == ITEM_Q) ? query_2[8 * unit +: 8] : key_word_2[8 * (4 * quarter_2 + unit) +: 8];
                sum_3[unit]     <= log_word_2[16 * (4 * quarter_2[0] + unit) +: 16];
            end
        end
    endgenerate

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
        item_3  <= item_2;
        mode_3  <= mode_2;
        scale_3 <= (kind_2 == ITEM_Q) ? query_scale_2 : key_scale_2;
    end

    // SHIFT STAGE
    wire [2:0] kind_3 = item_3[15:13];
    wire       first_3 = item_3[0];

    reg [15:0] final_sum [0:3];       // e16 of the group's four dimensions
    reg [7:0]  block_scale [0:3];
    reg [7:0]  element_4 [0:3];
    reg [15:0] shift_4 [0:3];
    reg [7:0]  block_4 [0:3];
    reg [7:0]  scale_4;
    reg [1:0]  mode_4;
    reg        valid_4;
    reg [15:0] item_4;

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_shift
            wire [15:0] remaining = final_sum[unit] - sum_3[unit];

            always @(posedge pipe_clk) begin
                element_4[unit] <= element_3[unit];
                block_4[unit]   <= block_scale[unit];
                if (kind_3 == ITEM_Q || kind_3 == ITEM_DIAGONAL) begin
                    shift_4[unit] <= sum_3[unit];
                end else if (kind_3 == ITEM_EXPONENT && first_3) begin
                    shift_4[unit] <= 16'd0;
                end else begin
                    shift_4[unit] <= remaining;
                end
                if (valid_3 && kind_3 == ITEM_EXPONENT && first_3) begin
                    final_sum[unit] <= sum_3[unit];
                end
            end
        end
    endgenerate

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
        end
        item_4  <= item_3;
        mode_4  <= mode_3;
        scale_4 <= scale_3;
    end

    // RESCALING UNITS
    wire [15:0] result [0:3];
    wire [9:0]  exponent [0:3];
    wire [3:0]  nonzero;

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_units
            gate_rescale u_rescale (
                .clk         (pipe_clk),
                .element     (element_4[unit]),
                .scale       (scale_4),
                .shift       (shift_4[unit]),
                .mode        (mode_4),
                .block_scale (block_4[unit]),
                .result      (result[unit]),
                .exponent    (exponent[unit]),
                .nonzero     (nonzero[unit])
            );
        end
    endgenerate

    reg        valid_a;
    reg        valid_b;
    reg        valid_c;
    reg        valid_d;
    reg        valid_e;
    reg [15:0] item_a;
    reg [15:0] item_b;
    reg [15:0] item_c;
    reg [15:0] item_d;
    reg [15:0] item_e;

    always @(posedge pipe_clk) begin
        if (reset) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            valid_e <= 1'b0;
        end else begin
            valid_a <= valid_4;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
            valid_e <= valid_d;
        end
        item_a <= item_4;
        item_b <= item_a;
        item_c <= item_b;
        item_d <= item_c;
        item_e <= item_d;
    end

    // EMITTING ITEMS
    // Whether the output item emits, and to which lane, is decoded a stage early, because the stall
    // formed from it reaches every pipeline enable and SRAM.
    wire [2:0] kind_d = item_d[15:13];
    reg        emits_e;
    reg [3:0]  lane_select_e;

    always @(posedge pipe_clk) begin
        if (reset) begin
            emits_e <= 1'b0;
        end else begin
            emits_e <= valid_d && ((((kind_d == ITEM_Q) || (kind_d == ITEM_DIAGONAL)) && item_d[2]) || kind_d == ITEM_EMIT);
        end
        lane_select_e <= 4'd1 << item_d[12:11];
    end

    // OUTPUT STAGE
    wire [2:0] kind_e = item_e[15:13];
    wire [1:0] lane_e = item_e[12:11];
    wire [3:0] token_e = item_e[9:6];
    wire [1:0] slice_e = item_e[5:4];
    wire [1:0] quarter_e = item_e[3:2];
    wire       half_e = item_e[1];
    wire       flag_e = item_e[0];
    wire       retire = valid_e && advance;
    wire       pairs_e = kind_e == ITEM_Q || kind_e == ITEM_DIAGONAL;
    wire [3:0] lane_full;
    wire       lane_blocked = |(lane_full & lane_select_e);

    assign stall = emits_e && lane_blocked;
    assign exponent_retire = retire && kind_e == ITEM_EXPONENT;

    wire [63:0] four_results = {result[3], result[2], result[1], result[0]};
    reg  [63:0] first_half;
    wire        first_half_clk;

    clock_gate u_first_half_gate (
        .clk         (clk),
        .enable      (retire && pairs_e && !quarter_e[0]),
        .test_enable (scan_en),
        .gated_clk   (first_half_clk)
    );

    always @(posedge first_half_clk) begin
        first_half <= four_results;
    end

    // BLOCK MAXIMA AND TRANSPOSED KEYS
    // The first exponent item of a group is token 15, which also supplies the group's e16.
    reg signed [9:0] maximum [0:3];
    reg [3:0]        seen;
    reg [127:0]      transposed [0:3];
    wire             transpose_clk;

    clock_gate u_transpose_gate (
        .clk         (clk),
        .enable      (retire && kind_e == ITEM_QUANTIZE),
        .test_enable (scan_en),
        .gated_clk   (transpose_clk)
    );

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_maxima
            wire signed [9:0] candidate = exponent[unit];
            wire signed [9:0] code = maximum[unit] + 10'sd119;

            always @(posedge clk) begin
                if (retire && kind_e == ITEM_EXPONENT) begin
                    if (flag_e || (nonzero[unit] && (!seen[unit] || candidate > maximum[unit]))) begin
                        maximum[unit] <= candidate;
                    end
                    seen[unit] <= nonzero[unit] || (seen[unit] && !flag_e);
                end
            end

            always @* begin
                if (!seen[unit] || code < 10'sd0) begin
                    block_scale[unit] = 8'd0;
                end else if (code > 10'sd254) begin
                    block_scale[unit] = 8'd254;
                end else begin
                    block_scale[unit] = code[7:0];
                end
            end

            always @(posedge transpose_clk) begin
                transposed[unit] <= {result[unit][7:0], transposed[unit][127:8]};
            end
        end
    endgenerate

    // LANE BUS
    // One word a cycle is loaded into the lane registers: the pipeline first, then the decay
    // unit, then a passing value word.
    wire         pipe_load = emits_e && !lane_blocked;
    wire         decay_load = !pipe_load && decay_valid && !lane_full[decay_lane];
    wire         value_load = !pipe_load && !decay_load && value_request && !lane_full[head];
    reg  [1:0]   bus_lane;
    reg          bus_last;
    reg  [2:0]   bus_kind;
    reg  [7:0]   bus_address;
    reg  [127:0] bus_data;
    reg  [7:0]   bus_scale;

    assign decay_accept = decay_load;
    assign value_accept = value_load;

    always @* begin
        if (pipe_load) begin
            bus_lane    = lane_e;
            bus_last    = (kind_e == ITEM_DIAGONAL) && flag_e;
            if (kind_e == ITEM_EMIT) begin
                bus_kind    = KIND_K;
                bus_address = {1'b0, half_e, slice_e, token_e[1:0], quarter_e};
                bus_data    = transposed[quarter_e];
                bus_scale   = block_scale[quarter_e];
            end else begin
                bus_kind    = (kind_e == ITEM_Q) ? KIND_Q : KIND_DIAGONAL;
                bus_address = (kind_e == ITEM_Q) ? {half_e, token_e, slice_e, quarter_e[1]}
                                                 : {1'b1, token_e, slice_e, quarter_e[1]};
                bus_data    = {four_results, first_half};
                bus_scale   = 8'd0;
            end
        end else if (decay_load) begin
            bus_lane    = decay_lane;
            bus_last    = 1'b0;
            bus_kind    = KIND_DECAY;
            bus_address = decay_address;
            bus_data    = decay_data;
            bus_scale   = 8'd0;
        end else begin
            bus_lane    = head;
            bus_last    = 1'b0;
            bus_kind    = KIND_V;
            bus_address = {1'b0, parity, word};
            bus_data    = head_word;
            bus_scale   = head_scale;
        end
    end

    wire bus_load = pipe_load || decay_load || value_load;

    wire [2:0]   port_kind [0:3];
    wire [7:0]   port_address [0:3];
    wire [127:0] port_data [0:3];
    wire [7:0]   port_scale [0:3];
    wire [3:0]   port_valid;
    wire [3:0]   port_ready = {lane3_op_ready, lane2_op_ready, lane1_op_ready, lane0_op_ready};

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lanes
            gate_lane_port u_port (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .run          (run),
                .load         (bus_load && bus_lane == lane),
                .load_kind    (bus_kind),
                .load_address (bus_address),
                .load_data    (bus_data),
                .load_scale   (bus_scale),
                .load_last    (bus_last),
                .full         (lane_full[lane]),
                .last_taken   (last_taken[lane]),
                .op_valid     (port_valid[lane]),
                .op_ready     (port_ready[lane]),
                .op_kind      (port_kind[lane]),
                .op_addr      (port_address[lane]),
                .op_data      (port_data[lane]),
                .op_scale     (port_scale[lane])
            );
        end
    endgenerate

    assign lane0_op_valid = port_valid[0];
    assign lane0_op_kind  = port_kind[0];
    assign lane0_op_addr  = port_address[0];
    assign lane0_op_data  = port_data[0];
    assign lane0_op_scale = port_scale[0];

    assign lane1_op_valid = port_valid[1];
    assign lane1_op_kind  = port_kind[1];
    assign lane1_op_addr  = port_address[1];
    assign lane1_op_data  = port_data[1];
    assign lane1_op_scale = port_scale[1];

    assign lane2_op_valid = port_valid[2];
    assign lane2_op_kind  = port_kind[2];
    assign lane2_op_addr  = port_address[2];
    assign lane2_op_data  = port_data[2];
    assign lane2_op_scale = port_scale[2];

    assign lane3_op_valid = port_valid[3];
    assign lane3_op_kind  = port_kind[3];
    assign lane3_op_addr  = port_address[3];
    assign lane3_op_data  = port_data[3];
    assign lane3_op_scale = port_scale[3];

endmodule
