// Two-entry queue for operand words, so that op_ready comes from a flop at full rate.
module lane_operand_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         op_valid,
    output reg          op_ready,
    input  wire [2:0]   op_kind,
    input  wire [7:0]   op_addr,
    input  wire [127:0] op_data,
    input  wire [7:0]   op_scale,

    output wire         head_valid,
    output wire [2:0]   head_kind,
    output wire [7:0]   head_address,
    output wire [127:0] head_data,
    output wire [7:0]   head_scale,
    input  wire         head_taken
);

    localparam WIDTH = 3 + 8 + 128 + 8;

    // The head is always the first entry, so the tile write logic sees flops without a read pointer mux
    reg  [WIDTH-1:0] head_word;
    reg  [WIDTH-1:0] tail_word;
    reg  [1:0]       count;
    wire             head_clk;
    wire             tail_clk;

    wire push = op_valid && op_ready;
    wire pop  = head_taken;

    // An entry that is free loads the bus whenever op_ready is high, valid or not, so the clock gate
    // enables come from flops and not from the op_valid port. A word loaded without op_valid is never counted.
    wire head_load = (pop && (count == 2'd2)) || (op_ready && ((count == 2'd0) || pop));
    wire tail_load = op_ready && (count == 2'd1) && !pop;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk) begin
        head_word <= (count == 2'd2) ? tail_word : {op_kind, op_addr, op_data, op_scale};
    end

    always @(posedge tail_clk) begin
        tail_word <= {op_kind, op_addr, op_data, op_scale};
    end

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            count    <= 2'd0;
            op_ready <= 1'b0;
        end else begin
            count    <= count_next;
            op_ready <= (count_next != 2'd2);
        end
    end

    assign head_valid = (count != 2'd0);
    assign {head_kind, head_address, head_data, head_scale} = head_word;

endmodule
