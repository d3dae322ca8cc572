// Operand word register of one lane bus, loaded only when empty.
module gate_lane_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         run,
    input  wire         load,
    input  wire [2:0]   load_kind,
    input  wire [7:0]   load_address,
    input  wire [127:0] load_data,
    input  wire [7:0]   load_scale,
    input  wire         load_last,
    output reg          full,
    output reg          last_taken,
    output wire         op_valid,
    input  wire         op_ready,
    output reg  [2:0]   op_kind,
    output reg  [7:0]   op_addr,
    output reg  [127:0] op_data,
    output reg  [7:0]   op_scale
);

    reg  last;
    wire taken = op_valid && op_ready;
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        op_kind  <= load_kind;
        op_addr  <= load_address;
        op_data  <= load_data;
        op_scale <= load_scale;
        last     <= load_last;
    end

    always @(posedge clk) begin
        if (reset) begin
            full <= 1'b0;
        end else if (load) begin
            full <= 1'b1;
        end else if (taken) begin
            full <= 1'b0;
        end
    end

    // The ready input arrives late in the cycle, so the delivery of a sub-chunk's last word is
    // registered before the sequencer counts it.
    always @(posedge clk) begin
        if (reset) begin
            last_taken <= 1'b0;
        end else begin
            last_taken <= taken && last;
        end
    end

    assign op_valid = full && run;

endmodule
