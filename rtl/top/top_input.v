// Input stage: pin registers, beat buffer, word split and order checks. The words go to the feed stage at
// the gate unit.
module top_input (
    input  wire         clk,
    input  wire         port_reset_n,
    input  wire         logic_reset_n,
    input  wire         scan_en,

    // INPUT STREAM
    input  wire         in_valid,
    input  wire [255:0] in_data,
    input  wire [7:0]   in_scale,
    input  wire [4:0]   in_tag,
    input  wire         in_last,
    output reg          in_ready,

    // WORDS TO THE FEED STAGE
    output wire         word_push,
    output wire [127:0] word_data,
    output wire [7:0]   word_scale,
    input  wire         word_room,

    // DESCRIPTORS
    output wire         descriptor_push,
    output wire         descriptor_first,
    output wire         descriptor_last,
    input  wire         descriptor_full,

    // STATUS EVENTS
    // Each is seen in the cycle after the beat's acceptance, so that a register read shows the stream as it stood
    // at the last edge.
    output wire         chunk_started,
    output wire         order_error,
    output wire         syncing
);

    reg          pin_valid;
    reg          pin_held;          // beat loaded before the last edge
    reg  [255:0] pin_data;
    reg  [7:0]   pin_scale;
    reg  [4:0]   pin_tag;
    reg          pin_last;

    reg          beat_valid;
    reg          beat_half;         // next word is elements 16 to 31
    reg  [255:0] beat_data;
    reg  [7:0]   beat_scale;
    reg          beat_push;         // first beat of a sub-chunk
    reg          beat_first;
    reg          beat_last;

    reg  [10:0]  position;          // {sub-chunk, head, kind, beat} of the next kept beat
    reg          waiting_start;     // beats discarded until a start flag

    wire         pin_clk;
    wire         beat_clk;

    // PIN REGISTERS
    // The data flops load whenever in_ready is high, valid or not, so that no pin
    // passes through logic before its flop.
    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (in_ready),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= in_data;
        pin_scale <= in_scale;
        pin_tag <= in_tag;
        pin_last <= in_last;
    end

    // ORDER CHECKS
    wire pin_start = pin_tag[4];
    wire chunk_first = (position == 11'd0);
    wire chunk_final = &position;
    wire tag_mismatch = (pin_tag[3:2] != position[6:5]) | (pin_tag[1:0] != position[8:7]);
    wire start_misplaced = pin_start & !chunk_first;
    wire last_mismatch = pin_last ^ chunk_final;

    wire word_load;
    wire beat_pop = word_load & beat_half;
    wire pin_kept = !(waiting_start & !pin_start);
    wire pin_take = pin_valid & (!beat_valid | beat_pop);
    wire pin_keep = pin_take & pin_kept;

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            pin_valid <= 1'b0;
            pin_held <= 1'b0;
            position <= 11'd0;
            waiting_start <= 1'b1;
        end else begin
            if (in_ready) begin
                pin_valid <= in_valid;
            end else if (pin_take) begin
                pin_valid <= 1'b0;
            end
            pin_held <= pin_valid & !in_ready;
            if (pin_keep) begin
                position <= position + 11'd1;
            end
            if (pin_take & pin_start) begin
                waiting_start <= 1'b0;
            end
        end
    end

    // STATUS EVENTS
    // The position and the start search have moved past the previous beat by the edge that loads the next one
    // into the pin register, so a newly accepted beat is checked in its first cycle there, however long it waits.
    wire pin_new = pin_valid & !pin_held & pin_kept;

    assign chunk_started = pin_new & chunk_first;
    assign order_error = pin_new & (tag_mismatch | start_misplaced | last_mismatch);
    assign syncing = waiting_start & !(pin_valid & pin_start);

    // BEAT REGISTER
    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (pin_keep),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= pin_data;
        beat_scale <= pin_scale;
        beat_push <= (position[8:0] == 9'd0);
        beat_first <= chunk_first & pin_start;
        beat_last <= (position[10:9] == 2'd3);
    end

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            beat_valid <= 1'b0;
            beat_half <= 1'b0;
        end else begin
            if (pin_keep) begin
                beat_valid <= 1'b1;
            end else if (beat_pop) begin
                beat_valid <= 1'b0;
            end
            if (word_load) begin
                beat_half <= !beat_half;
            end
        end
    end

    // READY
    // Computed as if in_valid were high, which keeps in_valid off this path and
    // costs a cycle of ready only while the source is idle.
    wire pin_busy_next = in_ready | (pin_valid & !pin_take);
    wire beat_valid_next = pin_keep | (beat_valid & !beat_pop);

    always @(posedge clk) begin
        if (!port_reset_n | !logic_reset_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= !(pin_busy_next & beat_valid_next);
        end
    end

    // FEED WORDS
    // A word goes to the feed stage at the gate when that offers room. A sub-chunk's first word also waits
    // for room in the sequencer's descriptor queue.
    wire descriptor_wait = beat_push & !beat_half & descriptor_full;
    assign word_load = beat_valid & word_room & !descriptor_wait;

    assign descriptor_push = word_load & beat_push & !beat_half;
    assign descriptor_first = beat_first;
    assign descriptor_last = beat_last;

    assign word_push = word_load;
    assign word_data = beat_half ? beat_data[255:128] : beat_data[127:0];
    assign word_scale = beat_scale;

endmodule
