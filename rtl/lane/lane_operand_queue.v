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

    genvar entry;

    wire [WIDTH-1:0] storage [0:1];
    reg              write_pointer;
    reg              read_pointer;
    reg  [1:0]       count;

    wire push = op_valid && op_ready;
    wire pop  = head_taken;

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg  [WIDTH-1:0] word;

            always @(posedge entry_clk) begin
                word <= {op_kind, op_addr, op_data, op_scale};
            end

            assign storage[entry] = word;
        end
    endgenerate

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            op_ready      <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            count    <= count_next;
            op_ready <= (count_next != 2'd2);
        end
    end

    assign head_valid = (count != 2'd0);
    assign {head_kind, head_address, head_data, head_scale} = storage[read_pointer];

endmodule
