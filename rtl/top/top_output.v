// Output merge and output stage: one beat of each lane in head order.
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
    reg          skid_valid;
    reg  [255:0] skid_data;
    reg          skid_last;

    wire         out_clk;
    wire         skid_clk;

    // MERGE
    reg  [255:0] lane_data;

    always @(*) begin
        case (head)
            2'd0: lane_data = lane0_data;
            2'd1: lane_data = lane1_data;
            2'd2: lane_data = lane2_data;
            default: lane_data = lane3_data;
        endcase
    end

    wire take = |(res_valid & res_ready);
    wire take_last = (head == 2'd3) & lane3_last;

    // OUTPUT AND SKID REGISTERS
    wire out_free = !out_valid | out_ready;
    wire out_load = out_free & (skid_valid | take);
    wire skid_load = take & !out_free;
    wire skid_valid_next = !out_free & (skid_valid | take);
    wire [1:0] head_next = head + {1'b0, take};

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : lane_data;
    end

    // The last flag is a control output, so it is reset rather than left to the first beat
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            out_last <= 1'b0;
        end else if (out_load) begin
            out_last <= skid_valid ? skid_last : take_last;
        end
    end

    always @(posedge skid_clk) begin
        skid_data <= lane_data;
        skid_last <= take_last;
    end

    always @(posedge clk) begin
        if (!port_reset_n | !logic_reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= skid_valid | take | (out_valid & !out_ready);
        end
    end

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            head <= 2'd0;
            skid_valid <= 1'b0;
            res_ready <= 4'd0;
            chunk_done <= 1'b0;
        end else begin
            head <= head_next;
            skid_valid <= skid_valid_next;
            res_ready[0] <= !skid_valid_next & (head_next == 2'd0);
            res_ready[1] <= !skid_valid_next & (head_next == 2'd1);
            res_ready[2] <= !skid_valid_next & (head_next == 2'd2);
            res_ready[3] <= !skid_valid_next & (head_next == 2'd3);
            chunk_done <= out_valid & out_ready & out_last;
        end
    end

endmodule
