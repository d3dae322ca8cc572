// Gathers 16 outputs of a token into a result beat and holds it until it is taken.
module lane_result (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         value_valid,
    input  wire [3:0]   value_column,
    input  wire [15:0]  value,
    input  wire         value_final,

    input  wire         res_ready,
    output reg          res_valid,
    output reg  [255:0] res_data,
    output reg          res_last,
    output wire         beat_taken
);

    genvar column;

    // BEAT ASSEMBLY
    wire [15:0] gather [0:15];
    reg         gather_full;
    reg         gather_last;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_gather
            wire column_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (value_valid && (value_column == column)),
                .test_enable (scan_en),
                .gated_clk   (column_clk)
            );

            reg  [15:0] stored;

            always @(posedge column_clk) begin
                stored <= value;
            end

            assign gather[column] = stored;
        end
    endgenerate

    // OUTPUT REGISTER
    wire move = gather_full && !res_valid;
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        res_data <= {gather[15], gather[14], gather[13], gather[12], gather[11], gather[10], gather[9], gather[8],
                     gather[7], gather[6], gather[5], gather[4], gather[3], gather[2], gather[1], gather[0]};
    end

    assign beat_taken = res_valid && res_ready;

    always @(posedge clk) begin
        if (reset) begin
            gather_full <= 1'b0;
            gather_last <= 1'b0;
            res_valid   <= 1'b0;
            res_last    <= 1'b0;
        end else begin
            if (value_valid && (value_column == 4'd15)) begin
                gather_full <= 1'b1;
                gather_last <= value_final;
            end else if (move) begin
                gather_full <= 1'b0;
            end

            if (move) begin
                res_valid <= 1'b1;
                res_last  <= gather_last;
            end else if (beat_taken) begin
                res_valid <= 1'b0;
            end
        end
    end

endmodule
