// Feed stage: a two-entry buffer near the gate unit's west face.
module top_feed (
    input  wire         clk,
    input  wire         logic_reset_n,
    input  wire         scan_en,

    // WORDS FROM THE INPUT STAGE
    input  wire         push,
    input  wire [127:0] push_data,
    input  wire [7:0]   push_scale,
    output reg          room,

    // FEED
    output reg          feed_valid,
    input  wire         feed_ready,
    output reg  [127:0] feed_data,
    output reg  [7:0]   feed_scale
);

    // feed_ready leaves the gate late and ends here. It moves the head entry and the counts, and the input
    // stage at the west edge sees only the room register.
    reg          spare_valid;       // second entry, for a word pushed while the head stays
    reg  [127:0] spare_data;
    reg  [7:0]   spare_scale;

    wire         spare_clk;

    // The head entry is loaded when it is empty or its word leaves: from the second entry if that holds a
    // word, else from the word pushed now.
    wire head_load = !feed_valid | feed_ready;
    wire head_valid_next = head_load ? (spare_valid | push) : feed_valid;
    // A push goes to the second entry unless the head takes it
    wire spare_valid_next = head_load ? (spare_valid & push) : (spare_valid | push);

    // The second entry stores every pushed word, so that its clock gate is enabled by the push alone. A
    // push finds it empty, since room was offered, and the word counts only if the head does not take it.
    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_data <= push_data;
        spare_scale <= push_scale;
    end

    // A load enable rather than a clock gate, since feed_ready arrives late
    wire head_write = head_load & (spare_valid | push);

    always @(posedge clk) begin
        if (head_write) begin
            feed_data <= spare_valid ? spare_data : push_data;
            feed_scale <= spare_valid ? spare_scale : push_scale;
        end
    end

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            feed_valid <= 1'b0;
            spare_valid <= 1'b0;
            room <= 1'b0;
        end else begin
            feed_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            room <= !(head_valid_next & spare_valid_next);
        end
    end

endmodule
