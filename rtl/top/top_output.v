// Output merge and output stage: one beat of each lane in head order.
//
// Each pair of lanes has its merge register between its two lanes: lanes 0 and 1 (the north row of the
// floorplan) and lanes 2 and 3 (the south row). Both load on every beat taken, the pair that was not
// selected with zero, so that the output queue joins them with an OR and needs no select from the
// merge's own control. The queue, output register included, stands in the centre column beside the merge
// registers, its low half south of the gate unit and its high half north of it, and only out_data runs
// to the east edge. The merge registers never stall: a lane beat is taken only when the queue
// has room for it and for the beat already in the merge registers, counted from a registered occupancy that
// takes no account of the last beat to leave. Every ready stays a register output, and out_ready, which
// arrives late at the east edge, reaches only the output register's load enable and the queue's pointers
// and counters, never a clock gate.
module top_output (
    input  wire         clk,
    input  wire         port_reset_n,
    input  wire         logic_reset_n,
    input  wire         scan_en,

    // LANE RESULTS
    input  wire [3:0]   res_valid,
    output reg  [3:0]   res_ready,
    input  wire [255:0] lane0_data,
    input  wire [255:0] lane1_data,
    input  wire [255:0] lane2_data,
    input  wire [255:0] lane3_data,
    input  wire         lane3_last,

    // OUTPUT STREAM
    output reg          out_valid,
    output reg  [255:0] out_data,
    output reg          out_last,
    input  wire         out_ready,

    // STATUS EVENT
    output reg          chunk_done
);

    reg  [1:0]   head;
    // One-hot head, registered apart from the readies, so that each pair's multiplexer has its own selects
    reg  [3:0]   select;

    reg          merge_valid;
    reg  [255:0] merge_0_data;
    reg  [255:0] merge_1_data;
    reg          merge_1_last;

    // The output queue: the output register and a buffer of four entries behind it, written in turn and read
    // in turn, so that every wide multiplexer has registered selects.
    reg  [255:0] buffer_0_data;
    reg  [255:0] buffer_1_data;
    reg  [255:0] buffer_2_data;
    reg  [255:0] buffer_3_data;
    reg  [3:0]   buffer_last;
    reg  [2:0]   buffer_count;
    reg  [3:0]   write_select;
    reg  [3:0]   read_select;
    // The queue's beats and the beat entering it, as they stood at the last edge
    reg  [2:0]   occupancy;
    // A copy of out_valid for the queue's own logic, so that the flop that drives the pin stays at the pin
    reg          queue_valid;

    wire         merge_0_clk;
    wire         merge_1_clk;
    wire [3:0]   buffer_low_clk;
    wire [3:0]   buffer_high_clk;

    // MERGE
    wire [3:0] taken = res_valid & res_ready;
    wire take = |taken;
    wire [1:0] head_next = head + {1'b0, take};

    clock_gate u_merge_0_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (merge_0_clk)
    );

    clock_gate u_merge_1_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (merge_1_clk)
    );

    always @(posedge merge_0_clk) begin
        merge_0_data <= ({256{select[0]}} & lane0_data) | ({256{select[1]}} & lane1_data);
    end

    always @(posedge merge_1_clk) begin
        merge_1_data <= ({256{select[2]}} & lane2_data) | ({256{select[3]}} & lane3_data);
        merge_1_last <= select[3] & lane3_last;
    end

    // The beat in the merge registers: the register of the other pair holds zero
    wire push = merge_valid;
    wire [255:0] merge_data = merge_0_data | merge_1_data;
    wire merge_last = merge_1_last;

    // OUTPUT QUEUE
    // The output register takes the oldest buffered beat, or the merged beat straight when the buffer is
    // empty; a merged beat that cannot go straight into it is written to the buffer.
    wire pop = queue_valid & out_ready;
    wire buffer_any = buffer_count != 3'd0;
    wire out_load = (!queue_valid | out_ready) & (buffer_any | push);
    wire buffer_read = out_load & buffer_any;
    wire buffer_write = push & !(out_load & !buffer_any);
    wire [2:0] buffer_count_next = buffer_count + {2'b00, buffer_write} - {2'b00, buffer_read};

    wire [2:0] count = {2'b00, queue_valid} + buffer_count;

    // A beat taken now reaches the queue two edges later, so a lane is offered the next cycle only while the
    // occupancy, the beat in the merge registers and this cycle's take leave an entry free with no beat
    // leaving. The occupancy is at least the queue's count, because it misses only the last beat to leave.
    // With the sink always ready it reads two, so the merge still passes one beat a cycle.
    wire [3:0] held = {1'b0, occupancy} + {3'b000, push} + {3'b000, take};
    wire room_next = held <= 4'd4;

    // Every merged beat is stored at the write select, so that the buffer's clock gates are enabled from
    // registers only. A beat that went straight to the output register leaves the select and count as they
    // were, and the next beat overwrites it.
    wire [3:0] buffer_load = {4{push}} & write_select;

    // One gate for each half of an entry, since the halves stand on either side of the gate unit
    clock_gate u_buffer_0_low_gate (
        .clk         (clk),
        .enable      (buffer_load[0]),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk[0])
    );

    clock_gate u_buffer_1_low_gate (
        .clk         (clk),
        .enable      (buffer_load[1]),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk[1])
    );

    clock_gate u_buffer_2_low_gate (
        .clk         (clk),
        .enable      (buffer_load[2]),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk[2])
    );

    clock_gate u_buffer_3_low_gate (
        .clk         (clk),
        .enable      (buffer_load[3]),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk[3])
    );

    clock_gate u_buffer_0_high_gate (
        .clk         (clk),
        .enable      (buffer_load[0]),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk[0])
    );

    clock_gate u_buffer_1_high_gate (
        .clk         (clk),
        .enable      (buffer_load[1]),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk[1])
    );

    clock_gate u_buffer_2_high_gate (
        .clk         (clk),
        .enable      (buffer_load[2]),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk[2])
    );

    clock_gate u_buffer_3_high_gate (
        .clk         (clk),
        .enable      (buffer_load[3]),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk[3])
    );

    always @(posedge buffer_low_clk[0]) begin
        buffer_0_data[127:0] <= merge_data[127:0];
        buffer_last[0] <= merge_last;
    end

    always @(posedge buffer_low_clk[1]) begin
        buffer_1_data[127:0] <= merge_data[127:0];
        buffer_last[1] <= merge_last;
    end

    always @(posedge buffer_low_clk[2]) begin
        buffer_2_data[127:0] <= merge_data[127:0];
        buffer_last[2] <= merge_last;
    end

    always @(posedge buffer_low_clk[3]) begin
        buffer_3_data[127:0] <= merge_data[127:0];
        buffer_last[3] <= merge_last;
    end

    always @(posedge buffer_high_clk[0]) begin
        buffer_0_data[255:128] <= merge_data[255:128];
    end

    always @(posedge buffer_high_clk[1]) begin
        buffer_1_data[255:128] <= merge_data[255:128];
    end

    always @(posedge buffer_high_clk[2]) begin
        buffer_2_data[255:128] <= merge_data[255:128];
    end

    always @(posedge buffer_high_clk[3]) begin
        buffer_3_data[255:128] <= merge_data[255:128];
    end

    wire [255:0] buffer_head = ({256{read_select[0]}} & buffer_0_data)
                             | ({256{read_select[1]}} & buffer_1_data)
                             | ({256{read_select[2]}} & buffer_2_data)
                             | ({256{read_select[3]}} & buffer_3_data);
    wire buffer_head_last = |(read_select & buffer_last);

    // The next word is kept as a net of its own, so that out_load, which comes late from out_ready, meets
    // it in a single multiplexer at each output flop.
    (* keep *) wire [255:0] next_data = buffer_any ? buffer_head : merge_data;

    // A load enable rather than a clock gate, whose enable would be due a whole subtree ahead of the register
    always @(posedge clk) begin
        if (out_load) begin
            out_data <= next_data;
        end
    end

    // The last flag is a control output, so it is reset rather than left to the first beat
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            out_last <= 1'b0;
        end else if (out_load) begin
            out_last <= buffer_any ? buffer_head_last : merge_last;
        end
    end

    always @(posedge clk) begin
        if (!port_reset_n | !logic_reset_n) begin
            out_valid <= 1'b0;
            queue_valid <= 1'b0;
        end else begin
            out_valid <= out_load | (out_valid & !out_ready);
            queue_valid <= out_load | (queue_valid & !out_ready);
        end
    end

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            head <= 2'd0;
            select <= 4'b0001;
            merge_valid <= 1'b0;
            buffer_count <= 3'd0;
            write_select <= 4'b0001;
            read_select <= 4'b0001;
            occupancy <= 3'd0;
            res_ready <= 4'd0;
            chunk_done <= 1'b0;
        end else begin
            head <= head_next;
            select <= 4'b0001 << head_next;
            merge_valid <= take;
            buffer_count <= buffer_count_next;
            occupancy <= count + {2'b00, push};
            if (buffer_write) begin
                write_select <= {write_select[2:0], write_select[3]};
            end
            if (buffer_read) begin
                read_select <= {read_select[2:0], read_select[3]};
            end
            res_ready[0] <= room_next & (head_next == 2'd0);
            res_ready[1] <= room_next & (head_next == 2'd1);
            res_ready[2] <= room_next & (head_next == 2'd2);
            res_ready[3] <= room_next & (head_next == 2'd3);
            chunk_done <= pop & out_last;
        end
    end

endmodule
