// Step sequencer: starts the four lanes together and returns credits to the gate.
module top_sequencer (
    input  wire       clk,
    input  wire       reset_n,

    // DESCRIPTORS
    input  wire       descriptor_push,
    input  wire       descriptor_first,
    input  wire       descriptor_last,
    output wire       descriptor_full,

    // GATE
    input  wire       sub_ready,
    output reg        kfree,
    output reg        half_free,

    // LANES
    input  wire [3:0] step_kfree,
    input  wire [3:0] step_done,
    output reg        step_start,
    output reg        step_first,
    output reg        step_last,
    output reg        step_half
);

    reg [3:0] queue_first;
    reg [3:0] queue_last;
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] queue_count;

    reg       sub_pending;          // gate has delivered the next sub-chunk
    reg       previous_done;        // every lane has finished the previous step
    reg [3:0] kfree_seen;
    reg [3:0] done_seen;

    // DESCRIPTOR QUEUE
    assign descriptor_full = queue_count[2];

    always @(posedge clk) begin
        if (descriptor_push) begin
            queue_first[write_pointer] <= descriptor_first;
            queue_last[write_pointer] <= descriptor_last;
        end
    end

    // STEP START
    wire start = (queue_count != 3'd0) & sub_pending & previous_done;

    // LANE EVENTS
    wire [3:0] kfree_now = kfree_seen | step_kfree;
    wire [3:0] done_now = done_seen | step_done;
    wire all_kfree = &kfree_now;
    wire all_done = &done_now;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
            sub_pending <= 1'b0;
            previous_done <= 1'b1;
            kfree_seen <= 4'd0;
            done_seen <= 4'd0;
            kfree <= 1'b0;
            half_free <= 1'b0;
            step_start <= 1'b0;
            step_first <= 1'b0;
            step_last <= 1'b0;
            // The first start toggles this to half 0
            step_half <= 1'b1;
        end else begin
            if (descriptor_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (start) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + {2'd0, descriptor_push} - {2'd0, start};

            sub_pending <= sub_ready | (sub_pending & !start);
            previous_done <= all_done | (previous_done & !start);

            kfree <= all_kfree;
            kfree_seen <= all_kfree ? 4'd0 : kfree_now;
            half_free <= all_done;
            done_seen <= all_done ? 4'd0 : done_now;

            step_start <= start;
            if (start) begin
                step_first <= queue_first[read_pointer];
                step_last <= queue_last[read_pointer];
                step_half <= !step_half;
            end
        end
    end

endmodule
